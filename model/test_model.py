import random
import unittest

import grayling_model as gm


class SecDedTest(unittest.TestCase):
    def test_vectors(self):
        # Data bit 0 sits at position 3, so check bits 0 and 1 and the overall parity are set
        self.assertEqual(gm.ENTRY_CODE.encode(0), 0)
        self.assertEqual(gm.ENTRY_CODE.encode(1), 0x8600000000000001)
        self.assertEqual(gm.HEAD_CODE.encode(0), 0)
        self.assertEqual(gm.HEAD_CODE.encode(1), 0x8C000001)
        # Data bit 56 sits at position 63 and sets all six check bits and the parity
        self.assertEqual(gm.ENTRY_CODE.encode(1 << 56), 0xFF00000000000000)
        # Data bit 25 sits at position 31 and sets all five check bits
        self.assertEqual(gm.HEAD_CODE.encode(1 << 25), 0x7E000000)

    def check_code(self, code, samples):
        generator = random.Random(7)
        for _ in range(samples):
            data = generator.getrandbits(code.data_bits)
            word = code.encode(data)
            self.assertEqual(code.decode(word), (data, gm.CLEAN))
            for bit in range(code.word_bits):
                self.assertEqual(code.decode(word ^ (1 << bit)), (data, gm.CORRECTED))
            first, second = generator.sample(range(code.word_bits), 2)
            flipped = word ^ (1 << first) ^ (1 << second)
            self.assertEqual(code.decode(flipped)[1], gm.UNCORRECTABLE_WORD)

    def test_entry_code(self):
        self.check_code(gm.ENTRY_CODE, 50)

    def test_head_code(self):
        self.check_code(gm.HEAD_CODE, 50)

    def test_every_double_error_detected(self):
        word = gm.HEAD_CODE.encode(0x2AAAAAA)
        for first in range(32):
            for second in range(first + 1, 32):
                flipped = word ^ (1 << first) ^ (1 << second)
                self.assertEqual(gm.HEAD_CODE.decode(flipped)[1], gm.UNCORRECTABLE_WORD)


class TableTest(unittest.TestCase):
    def setUp(self):
        self.model = gm.GraylingModel()

    def insert(self, group, port, encap, **fields):
        return self.model.insert(*gm.insert_args(group, port, encap=encap, **fields))

    def test_initial_free_lists(self):
        for bank in range(gm.BANKS):
            result = self.model.read_free(bank)
            self.assertEqual(result.result0, bank | 512 << 12)
        entry = self.model.read_entry(gm.pointer(3, 10))
        self.assertEqual(entry.result0 & 0x1FFF, gm.pointer(3, 11))
        last = self.model.read_entry(gm.pointer(3, 511))
        self.assertEqual(last.result0 & 0x1FFF, 1 << 12)

    def test_allocation_order_and_sorting(self):
        pointers = [self.insert(5, port, encap=port).result0 for port in (9, 3, 9, 1)]
        self.assertEqual(pointers, [gm.pointer(0, 0), gm.pointer(1, 0),
                                    gm.pointer(2, 0), gm.pointer(3, 0)])
        ports = [gm.entry_port(data) for _, data in self.model.chain(5)]
        encaps = [gm.entry_encap(data) for _, data in self.model.chain(5)]
        self.assertEqual(ports, [1, 3, 9, 9])
        self.assertEqual(encaps, [1, 3, 9, 9])
        head = self.model.read_head(5)
        self.assertEqual(gm.head_count(head.result0), 4)

    def test_delete_and_reuse(self):
        self.insert(7, 4, encap=1)
        removed = self.insert(7, 6, encap=2).result0
        self.insert(7, 8, encap=3)
        result = self.model.delete(*gm.delete_args(7, 6, 2)[:2])
        self.assertEqual((result.code, result.result0, result.result1), (gm.OK, removed, 2))
        self.assertEqual(self.model.free_count(removed & 7), 512)
        self.assertEqual(self.model.delete(*gm.delete_args(7, 6, 2)[:2]).code, gm.NOT_FOUND)

    def test_deferred_free(self):
        removed = self.insert(2, 4, encap=1).result0
        self.model.delete(*gm.delete_args(2, 4, 1)[:2], walkers_active=True)
        self.assertEqual(self.model.free_count(removed & 7), 511)
        self.assertEqual(self.model.read_head(2).result0, 0)
        self.model.release_deferred()
        self.assertEqual(self.model.free_count(removed & 7), 512)
        self.assertEqual(self.model.free[removed & 7].head, removed)

    def test_suppression(self):
        self.insert(9, 3, encap=1, prune=1)
        self.insert(9, 4, encap=2, suspended=1)
        self.insert(9, 5, encap=3, prune=1)
        copies = self.model.walk(gm.descriptor(9, 3, 1)).copies
        self.assertEqual([gm.entry_port(fields << 13) for fields in copies], [5])
        self.assertEqual(self.model.counters[gm.COPIES], 1)

    def test_double_error_ends_walk(self):
        first = self.insert(4, 1, encap=1).result0
        second = self.insert(4, 2, encap=2).result0
        self.insert(4, 3, encap=3)
        self.model.corrupt_entry(second, 0x3)
        walk = self.model.walk(gm.descriptor(4, 0, 1))
        self.assertEqual(walk.ended, "uncorrectable")
        self.assertEqual(len(walk.copies), 1)
        self.assertEqual(self.model.insert(*gm.insert_args(4, 9)).code, gm.UNCORRECTABLE)
        self.assertEqual(self.model.read_entry(first).code, gm.OK)
        self.assertEqual(self.model.read_entry(second).code, gm.UNCORRECTABLE)

    def test_free_list_closes(self):
        self.model.corrupt_entry(gm.pointer(0, 0), 0x5 << 20)
        result = self.model.insert(*gm.insert_args(1, 1))
        self.assertEqual(result.code, gm.UNCORRECTABLE)
        self.assertEqual(self.model.read_free(0).result0 >> 12, 1 << 10)
        self.assertEqual(self.model.read_free(0).result1, 512)
        self.assertEqual(self.model.insert(*gm.insert_args(1, 1)).result0, gm.pointer(1, 0))

    def test_merge(self):
        self.assertEqual(gm.merge_copies([1, 2, 3], [1, 3]),
                         [(1, False), (2, True), (3, False)])
        self.assertEqual(gm.merge_copies([1, 3], [1, 2, 3]),
                         [(1, False), (2, True), (3, False)])


class CounterTest(unittest.TestCase):
    def setUp(self):
        self.model = gm.GraylingModel()
        self.model.insert(*gm.insert_args(3, 5, encap=1))
        self.model.insert(*gm.insert_args(3, 7, encap=2))

    def send(self, count):
        for handle in range(count):
            self.model.walk(gm.descriptor(3, 0, handle))

    def test_plain_read_keeps_value(self):
        self.send(4)
        for arg1 in (0, 0xFFFFFFFE):
            result = self.model.command(gm.READ_COUNTER, gm.COPIES, arg1)
            self.assertEqual((result.code, result.result0), (gm.OK, 8))
        self.assertEqual(self.model.counters[gm.COPIES], 8)

    def test_clearing_read(self):
        self.send(3)
        result = self.model.command(gm.READ_COUNTER, gm.ACCEPTED, 1)
        self.assertEqual((result.code, result.result0), (gm.OK, 3))
        self.assertEqual(self.model.counters[gm.ACCEPTED], 0)
        self.assertEqual(self.model.counters[gm.COPIES], 6)
        self.assertEqual(self.model.command(gm.READ_COUNTER, gm.ACCEPTED, 0).result0, 0)

    def test_clearing_reads_add_up(self):
        total = 0
        for count in (2, 0, 5, 1):
            self.send(count)
            total += self.model.command(gm.READ_COUNTER, gm.COPIES, 0xFFFFFFFF).result0
        self.assertEqual(total, 16)

    def test_bad_index_clears_nothing(self):
        self.send(2)
        before = list(self.model.counters)
        for index in range(gm.COUNTERS, 16):
            result = self.model.command(gm.READ_COUNTER, index, 1)
            self.assertEqual(result.code, gm.BAD_ARGUMENT)
        before[gm.COMMAND_FAILED] += 16 - gm.COUNTERS
        self.assertEqual(self.model.counters, before)

    def test_index_bits_above_three_ignored(self):
        self.send(1)
        result = self.model.command(gm.READ_COUNTER, 0x10 | gm.COPIES, 1)
        self.assertEqual((result.code, result.result0), (gm.OK, 2))
        self.assertEqual(self.model.counters[gm.COPIES], 0)

    def test_core_reset_clears(self):
        self.send(2)
        self.model.core_reset()
        self.assertEqual(self.model.counters, [0] * gm.COUNTERS)


class RegisterPortTest(unittest.TestCase):
    def setUp(self):
        self.model = gm.GraylingModel()
        self.port = gm.RegisterPort(self.model)

    def write_args(self, *values):
        for index, value in enumerate(values):
            self.port.write_arg(index, value)

    def test_command_after_all_arguments(self):
        self.write_args(116, 100, 0)
        self.assertEqual(self.port.write_cmd(gm.INSERT).code, gm.OK)
        self.assertEqual(len(self.model.chain(116)), 1)

    def test_power_up_refuses_until_written(self):
        self.assertEqual(self.port.write_cmd(gm.READ_HEAD).code, gm.REFUSED_BUSY)
        self.port.write_arg(0, 5)
        self.port.write_arg(1, 0)
        self.assertEqual(self.port.write_cmd(gm.READ_HEAD).code, gm.REFUSED_BUSY)
        self.port.write_arg(2, 0)
        self.assertEqual(self.port.write_cmd(gm.READ_HEAD).code, gm.OK)

    def test_held_insert_after_management_reset(self):
        self.write_args(116, 100, 0)
        self.port.management_reset()
        self.assertEqual([self.port.read_arg(index) for index in range(3)], [0, 0, 0])
        self.assertEqual(self.port.write_cmd(gm.INSERT).code, gm.REFUSED_BUSY)
        self.assertEqual(self.model.chain(0), [])
        self.assertEqual(self.model.chain(116), [])

    def test_arguments_kept_between_commands(self):
        self.write_args(*gm.insert_args(9, 4, encap=1))
        self.assertEqual(self.port.write_cmd(gm.INSERT).code, gm.OK)
        self.port.write_arg(1, gm.insert_args(9, 6, encap=2)[1])
        self.assertEqual(self.port.write_cmd(gm.INSERT).code, gm.OK)
        self.assertEqual([gm.entry_port(data) for _, data in self.model.chain(9)], [4, 6])

    def test_busy_refuses(self):
        self.write_args(3, 0, 0)
        self.assertEqual(self.port.write_cmd(gm.READ_HEAD, busy=True).code, gm.REFUSED_BUSY)


if __name__ == "__main__":
    unittest.main()
