GROUPS = 2048
BANKS = 8
BANK_ENTRIES = 512
ENTRIES = BANKS * BANK_ENTRIES
WALK_LIMIT = 4096
DEFERRED_SLOTS = 8

# STATUS CODES
OK = 0
REFUSED_BUSY = 1
NOT_FOUND = 2
TABLE_FULL = 3
UNCORRECTABLE = 4
ABORTED_CORE_RESET = 5
BAD_OPCODE = 6
BAD_ARGUMENT = 7

# OPCODES
INSERT = 1
DELETE = 2
READ_HEAD = 3
READ_ENTRY = 4
CORRUPT_HEAD = 5
CORRUPT_ENTRY = 6
READ_COUNTER = 7
SET_CREDITS = 8
READ_FREE = 9

# COUNTER INDEXES
ACCEPTED = 0
DROP_EMPTY = 1
DROP_UNCORRECTABLE = 2
COPIES = 3
WALK_UNCORRECTABLE = 4
WALK_LIMIT_ENDS = 5
ENTRY_CORRECTED = 6
ENTRY_UNCORRECTABLE = 7
HEAD_CORRECTED = 8
HEAD_UNCORRECTABLE = 9
LOST_FREE = 10
COMMAND_FAILED = 11
COUNTERS = 12

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE_WORD = 2


# SEC-DED
class SecDed:
    """Hamming code with an overall parity bit over data_bits data bits."""

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.positions = []
        position = 3
        while len(self.positions) < data_bits:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        self.data_at = {p: i for i, p in enumerate(self.positions)}
        self.word_bits = data_bits + check_bits + 1

    def _checks(self, data):
        check = 0
        for i, position in enumerate(self.positions):
            if (data >> i) & 1:
                check ^= position
        return check & ((1 << self.check_bits) - 1)

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        check = self._checks(data)
        overall = (bin(data).count("1") + bin(check).count("1")) & 1
        check |= overall << self.check_bits
        return (check << self.data_bits) | data

    def decode(self, word):
        """Return (data, state): state is CLEAN, CORRECTED or UNCORRECTABLE_WORD."""
        data = word & ((1 << self.data_bits) - 1)
        stored = word >> self.data_bits
        syndrome = (stored ^ self._checks(data)) & ((1 << self.check_bits) - 1)
        parity = bin(word & ((1 << self.word_bits) - 1)).count("1") & 1
        if parity == 0 and syndrome == 0:
            return data, CLEAN
        if parity == 0:
            return data, UNCORRECTABLE_WORD
        if syndrome in self.data_at:
            data ^= 1 << self.data_at[syndrome]
        return data, CORRECTED


ENTRY_CODE = SecDed(57, 6)
HEAD_CODE = SecDed(26, 5)


# FIELDS
def entry_data(next_pointer=0, last=0, port=0, queue=0, encap=0, vlan=0,
               prune=0, suspended=0):
    return ((next_pointer & 0xFFF) | (last & 1) << 12 | (port & 0x1FF) << 13
            | (queue & 7) << 22 | (encap & 0x3FFFF) << 25 | (vlan & 0xFFF) << 43
            | (prune & 1) << 55 | (suspended & 1) << 56)


def entry_next(data):
    return data & 0xFFF


def entry_last(data):
    return (data >> 12) & 1


def entry_port(data):
    return (data >> 13) & 0x1FF


def entry_encap(data):
    return (data >> 25) & 0x3FFFF


def entry_prune(data):
    return (data >> 55) & 1


def entry_suspended(data):
    return (data >> 56) & 1


def entry_copy_fields(data):
    """Bits 71..30 of the replication word: VLAN, encap, queue, port."""
    return (data >> 13) & ((1 << 42) - 1)


def head_data(pointer=0, count=0, valid=0):
    return (pointer & 0xFFF) | (count & 0x1FFF) << 12 | (valid & 1) << 25


def head_pointer(data):
    return data & 0xFFF


def head_count(data):
    return (data >> 12) & 0x1FFF


def head_valid(data):
    return (data >> 25) & 1


def descriptor(group, source_port, handle, length=64):
    return ((group & 0x7FF) | (source_port & 0x1FF) << 11
            | (handle & 0x3FFFFFFF) << 20 | (length & 0x3FFF) << 50)


def descriptor_group(word):
    return word & 0x7FF


def descriptor_source(word):
    return (word >> 11) & 0x1FF


def pointer(bank, index):
    return (index << 3) | bank


def insert_args(group, port, queue=0, encap=0, vlan=0, prune=0, suspended=0):
    return (group & 0x7FF,
            (port & 0x1FF) | (queue & 7) << 9 | (encap & 0x3FFFF) << 12,
            (vlan & 0xFFF) | (prune & 1) << 12 | (suspended & 1) << 13)


def delete_args(group, port, encap):
    return group & 0x7FF, (port & 0x1FF) | (encap & 0x3FFFF) << 12, 0


class FreeList:
    def __init__(self, head, count):
        self.head = head
        self.count = count
        self.closed = False
        self.lost = 0


class Result:
    """Outcome of one command: code, RESULT0, RESULT1 and the bits that are defined."""

    def __init__(self, code, result0=0, result1=0, mask0=0, mask1=0):
        self.code = code
        self.result0 = result0 & 0xFFFFFFFF
        self.result1 = result1 & 0xFFFFFFFF
        self.mask0 = mask0 & 0xFFFFFFFF
        self.mask1 = mask1 & 0xFFFFFFFF

    def __repr__(self):
        return "Result(%d, %08x/%08x, %08x/%08x)" % (
            self.code, self.result0, self.mask0, self.result1, self.mask1)


class Walk:
    """Outcome of one descriptor: the copies in chain order and how the walk ended."""

    def __init__(self):
        self.copies = []
        self.dropped = False
        self.ended = None


class GraylingModel:
    def __init__(self):
        self.counters = [0] * COUNTERS
        self.core_reset()

    # RESETS
    def core_reset(self):
        """Core reset and table initialisation."""
        self.heads = [HEAD_CODE.encode(0)] * GROUPS
        self.entries = [0] * ENTRIES
        self.free = []
        for bank in range(BANKS):
            for index in range(BANK_ENTRIES):
                last = index == BANK_ENTRIES - 1
                following = 0 if last else pointer(bank, index + 1)
                self.entries[pointer(bank, index)] = ENTRY_CODE.encode(
                    entry_data(next_pointer=following, last=int(last)))
            self.free.append(FreeList(pointer(bank, 0), BANK_ENTRIES))
        self.last_bank = BANKS - 1
        self.deferred = []
        self.counters = [0] * COUNTERS

    # WORD ACCESS
    def _read_head(self, group):
        data, state = HEAD_CODE.decode(self.heads[group])
        if state == CORRECTED:
            self.counters[HEAD_CORRECTED] += 1
        elif state == UNCORRECTABLE_WORD:
            self.counters[HEAD_UNCORRECTABLE] += 1
        return data, state

    def _read_entry(self, where):
        data, state = ENTRY_CODE.decode(self.entries[where])
        if state == CORRECTED:
            self.counters[ENTRY_CORRECTED] += 1
        elif state == UNCORRECTABLE_WORD:
            self.counters[ENTRY_UNCORRECTABLE] += 1
        return data, state

    def _write_head(self, group, data):
        self.heads[group] = HEAD_CODE.encode(data)

    def _write_entry(self, where, data):
        self.entries[where] = ENTRY_CODE.encode(data)

    def _fail(self, code, result0=0, result1=0, mask0=0, mask1=0):
        self.counters[COMMAND_FAILED] = (self.counters[COMMAND_FAILED] + 1) & 0xFFFFFFFF
        return Result(code, result0, result1, mask0, mask1)

    # CHAINS
    def chain(self, group):
        """Corrected entry data of a group in chain order (no counting)."""
        data, state = HEAD_CODE.decode(self.heads[group])
        result = []
        if state == UNCORRECTABLE_WORD or not head_valid(data):
            return result
        where = head_pointer(data)
        for _ in range(WALK_LIMIT):
            entry, state = ENTRY_CODE.decode(self.entries[where])
            if state == UNCORRECTABLE_WORD:
                break
            result.append((where, entry))
            if entry_last(entry):
                break
            where = entry_next(entry)
        return result

    def free_count(self, bank):
        return self.free[bank].count

    def next_allocation(self):
        """Pointer that the next INSERT will take, or None."""
        bank = self._allocation_bank()
        return None if bank is None else self.free[bank].head

    def _allocation_bank(self):
        for step in range(1, BANKS + 1):
            bank = (self.last_bank + step) % BANKS
            if not self.free[bank].closed and self.free[bank].count > 0:
                return bank
        return None

    # COMMANDS
    def command(self, opcode, arg0=0, arg1=0, arg2=0, walkers_active=False):
        if opcode == INSERT:
            return self.insert(arg0, arg1, arg2)
        if opcode == DELETE:
            return self.delete(arg0, arg1, walkers_active)
        if opcode == READ_HEAD:
            return self.read_head(arg0)
        if opcode == READ_ENTRY:
            return self.read_entry(arg0)
        if opcode == CORRUPT_HEAD:
            return self.corrupt_head(arg0, arg1)
        if opcode == CORRUPT_ENTRY:
            return self.corrupt_entry(arg0, arg1 | (arg2 << 32))
        if opcode == READ_COUNTER:
            return self.read_counter(arg0, arg1)
        if opcode == SET_CREDITS:
            return Result(OK)
        if opcode == READ_FREE:
            return self.read_free(arg0)
        return self._fail(BAD_OPCODE)

    def insert(self, arg0, arg1, arg2):
        group = arg0 & 0x7FF
        port = arg1 & 0x1FF
        head, state = self._read_head(group)
        if state == UNCORRECTABLE_WORD:
            return self._fail(UNCORRECTABLE)

        # Chain walk to the last entry whose port is not above the new one
        predecessor = None
        successor = None
        if head_valid(head):
            where = head_pointer(head)
            while True:
                entry, state = self._read_entry(where)
                if state == UNCORRECTABLE_WORD:
                    return self._fail(UNCORRECTABLE)
                if entry_port(entry) > port:
                    successor = where
                    break
                predecessor = (where, entry)
                if entry_last(entry):
                    break
                where = entry_next(entry)

        # Allocation
        bank = self._allocation_bank()
        if bank is None:
            return self._fail(TABLE_FULL)
        free = self.free[bank]
        new = free.head
        entry, state = self._read_entry(new)
        if state == UNCORRECTABLE_WORD:
            lost = free.count
            free.lost += lost
            free.count = 0
            free.closed = True
            self.counters[LOST_FREE] += lost
            return self._fail(UNCORRECTABLE)
        free.count -= 1
        free.head = entry_next(entry)
        self.last_bank = bank

        # Entry, then predecessor or head pointer, then head
        queue = (arg1 >> 9) & 7
        encap = (arg1 >> 12) & 0x3FFFF
        vlan = arg2 & 0xFFF
        prune = (arg2 >> 12) & 1
        suspended = (arg2 >> 13) & 1
        if successor is None:
            data = entry_data(0, 1, port, queue, encap, vlan, prune, suspended)
        else:
            data = entry_data(successor, 0, port, queue, encap, vlan, prune, suspended)
        self._write_entry(new, data)
        if predecessor is None:
            first = new
        else:
            where, entry = predecessor
            entry = (entry & ~0x1FFF) | new
            self._write_entry(where, entry)
            first = head_pointer(head)
        count = head_count(head) + 1 if head_valid(head) else 1
        self._write_head(group, head_data(first, count, 1))
        return Result(OK, new, count, 0xFFFFFFFF, 0xFFFFFFFF)

    def delete(self, arg0, arg1, walkers_active=False):
        group = arg0 & 0x7FF
        port = arg1 & 0x1FF
        encap = (arg1 >> 12) & 0x3FFFF
        head, state = self._read_head(group)
        if state == UNCORRECTABLE_WORD:
            return self._fail(UNCORRECTABLE)
        if not head_valid(head):
            return self._fail(NOT_FOUND)
        predecessor = None
        where = head_pointer(head)
        while True:
            entry, state = self._read_entry(where)
            if state == UNCORRECTABLE_WORD:
                return self._fail(UNCORRECTABLE)
            if entry_port(entry) == port and entry_encap(entry) == encap:
                break
            if entry_last(entry):
                return self._fail(NOT_FOUND)
            predecessor = (where, entry)
            where = entry_next(entry)

        # Unlink, then head, then the deferred free
        count = head_count(head) - 1
        if predecessor is None:
            if count == 0:
                self._write_head(group, head_data(0, 0, 0))
            else:
                self._write_head(group, head_data(entry_next(entry), count, 1))
        else:
            before, data = predecessor
            data = (data & ~0x1FFF) | (entry & 0x1FFF)
            self._write_entry(before, data)
            self._write_head(group, head_data(head_pointer(head), count, 1))
        if walkers_active:
            if len(self.deferred) >= DEFERRED_SLOTS:
                raise ValueError("deferred-free queue full in a case")
            self.deferred.append(where)
        else:
            self._push_free(where)
        return Result(OK, where, count, 0xFFFFFFFF, 0xFFFFFFFF)

    def release_deferred(self):
        """Every walker of every deferred-free snapshot has retired: push the entries in queue order.

        The cases call this at a drain, when no walker is active. A delete with no walker active
        frees its entry at once, so the deferral is visible only while traffic runs.
        """
        for where in self.deferred:
            self._push_free(where)
        self.deferred = []

    def _push_free(self, where):
        free = self.free[where & 7]
        if free.count == 0:
            data = entry_data(0, 1)
        else:
            data = entry_data(free.head, 0)
        self._write_entry(where, data)
        free.head = where
        free.count += 1
        free.closed = False

    def read_head(self, arg0):
        head, state = self._read_head(arg0 & 0x7FF)
        if state == UNCORRECTABLE_WORD:
            raw = self.heads[arg0 & 0x7FF] & 0x3FFFFFF
            return self._fail(UNCORRECTABLE, raw, 2, 0xFFFFFFFF, 0xFFFFFFFF)
        return Result(OK, head, int(state == CORRECTED), 0xFFFFFFFF, 0xFFFFFFFF)

    def read_entry(self, arg0, free_entry=False):
        """free_entry: only the next pointer and last flag of a free entry are defined."""
        where = arg0 & 0xFFF
        entry, state = self._read_entry(where)
        mask0 = 0x1FFF if free_entry else 0xFFFFFFFF
        mask1 = 0xC0000000 if free_entry else 0xC1FFFFFF
        if state == UNCORRECTABLE_WORD:
            raw = self.entries[where] & ((1 << 57) - 1)
            return self._fail(UNCORRECTABLE, raw & 0xFFFFFFFF, (raw >> 32) | 1 << 31,
                              mask0, mask1)
        result1 = (entry >> 32) | (int(state == CORRECTED) << 30)
        return Result(OK, entry & 0xFFFFFFFF, result1, mask0, mask1)

    def corrupt_head(self, arg0, mask):
        group = arg0 & 0x7FF
        head, state = self._read_head(group)
        if state == UNCORRECTABLE_WORD:
            raise ValueError("cases corrupt only readable heads")
        self.heads[group] = HEAD_CODE.encode(head) ^ (mask & 0xFFFFFFFF)
        return Result(OK)

    def corrupt_entry(self, arg0, mask):
        where = arg0 & 0xFFF
        entry, state = self._read_entry(where)
        if state == UNCORRECTABLE_WORD:
            raise ValueError("cases corrupt only readable entries")
        self.entries[where] = ENTRY_CODE.encode(entry) ^ (mask & ((1 << 64) - 1))
        return Result(OK)

    def read_counter(self, arg0, arg1=0):
        """ARG1 bit 0 clears the counter at the edge that reads it."""
        index = arg0 & 0xF
        if index >= COUNTERS:
            return self._fail(BAD_ARGUMENT)
        value = self.counters[index] & 0xFFFFFFFF
        if arg1 & 1:
            self.counters[index] = 0
        return Result(OK, value, 0, 0xFFFFFFFF, 0)

    def read_free(self, arg0):
        free = self.free[arg0 & 7]
        value = free.head | free.count << 12 | int(free.closed) << 22
        mask = 0x7FF000 if free.count == 0 else 0x7FFFFF
        return Result(OK, value, free.lost, mask, 0xFFFFFFFF)

    # DESCRIPTORS
    def walk(self, word):
        """Copies of one descriptor, each the 42 bits 71..30 of the lane word."""
        walk = Walk()
        self.counters[ACCEPTED] += 1
        group = descriptor_group(word)
        source = descriptor_source(word)
        head, state = self._read_head(group)
        if state == UNCORRECTABLE_WORD:
            self.counters[DROP_UNCORRECTABLE] += 1
            walk.dropped = True
            return walk
        if not head_valid(head):
            self.counters[DROP_EMPTY] += 1
            walk.dropped = True
            return walk
        where = head_pointer(head)
        walked = 0
        while True:
            if walked == WALK_LIMIT:
                self.counters[WALK_LIMIT_ENDS] += 1
                walk.ended = "limit"
                break
            entry, state = self._read_entry(where)
            walked += 1
            if state == UNCORRECTABLE_WORD:
                self.counters[WALK_UNCORRECTABLE] += 1
                walk.ended = "uncorrectable"
                break
            if not suppressed(entry, source):
                walk.copies.append(entry_copy_fields(entry))
                self.counters[COPIES] += 1
            if entry_last(entry):
                break
            where = entry_next(entry)
        return walk

    def expected_copies(self, word):
        """Copies of a descriptor without counting (for the table as it stands)."""
        saved = list(self.counters)
        walk = self.walk(word)
        self.counters = saved
        return walk


# REGISTER PORT
class RegisterPort:
    """The host's view of CMD and ARG0 to ARG2 in front of the table model.

    A CMD write is refused while a command runs, while the core is busy or down, and after a
    management reset until each ARG register has been written since it. The port serves a write
    that the host held over the reset as a new one, and the reset cleared the arguments.
    """

    def __init__(self, model):
        self.model = model
        self.management_reset()

    def management_reset(self):
        self.args = [0, 0, 0]
        self.written = [False, False, False]

    def write_arg(self, index, value):
        self.args[index] = value & 0xFFFFFFFF
        self.written[index] = True

    def read_arg(self, index):
        return self.args[index]

    def write_cmd(self, opcode, busy=False, walkers_active=False):
        if busy or not all(self.written):
            return Result(REFUSED_BUSY)
        return self.model.command(opcode & 0xF, *self.args, walkers_active=walkers_active)


def suppressed(entry, source):
    if entry_suspended(entry):
        return True
    return bool(entry_prune(entry)) and entry_port(entry) == source


def merge_copies(before, after):
    """Copies of a walk that may see either chain: (fields, optional) in chain order.

    The two chains differ by one inserted or removed entry, so the walk's copies
    are one of the two lists, and their merge keeps chain order.
    """
    merged = []
    i = 0
    j = 0
    while i < len(before) or j < len(after):
        if i < len(before) and j < len(after) and before[i] == after[j]:
            merged.append((before[i], False))
            i += 1
            j += 1
        elif j < len(after) and (i >= len(before) or after[j] not in before[i:]):
            merged.append((after[j], True))
            j += 1
        else:
            merged.append((before[i], True))
            i += 1
    return merged
