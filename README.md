# Grayling-MGT

Grayling-MGT is the multicast group replication table of the chassis switch
traffic manager, one per ingress pipe. A packet descriptor names one of 2,048
groups. The block walks that group's chain of SEC-DED protected entries and
sends one 72-bit replication per entry to the egress queue manager on four
credit-controlled lanes, while table commands from a 250 MHz register port
insert and delete entries under traffic. It is built flat in ASAP7, at
1.125 GHz and in a 1.25 GHz speed grade from one layout, with 48 walkers, 16 entry macros (8 logical banks, each two 256x64
sub-banks) and 8 head macros, and it carries a neighbour's 576-bit bus through
three flop stages.

![Routed layout, cells by unit](doc/layout_routed.png)

The picture is the routed layout at 0.800 ns that serves both speed grades
(release 1.3.1, layout sources of commit `0727f12`, `make picture-units`), with the standard
cells coloured by unit: the pass-through band and the intake, splice engine
and register port in the north, the bank pairs with their channels and the
head row across the middle, and the walkers, bank arbiters and lanes in the
south and centre. The head table, counters, resets and the clock, hold and
repair buffers are grey.

## Status

Release 1.3.1 is release 1.3 with the register port repaired and two
constraints corrected, laid out once more at 0.800 ns for both speed grades
(layout sources of commit `0727f12`). It is **signed off** at both grades.

- The change. After a management reset, the power-up reset included, a CMD
  write is refused (code 1) until ARG0, ARG1 and ARG2 have each been written
  since the reset. Before it, a CMD write that the host held over the reset
  ran on the arguments that the reset had cleared (doc/interface.rst, section
  Commands). `scan_en` is timed in shift mode, and `mgmt_rst_n` is bounded
  to one core period at the input of the gate that drives `reg_ack`, where a
  full false path stood before. runs/register_port_repair.rst has the fault
  and the repair, and runs/reset_ack_bound.rst the bound.
- `make signoff SIGNOFF_FLAGS=--record` in the working checkout at commit
  `c57a101`, with no uncommitted change, ran both configurations side by
  side on one DEF (SHA-256 `263ecd07`) in 75 minutes:

      SIGNOFF PASS grayling_mgt: 29 passed; not applicable: frozen, antenna, levels, faults, record
      SIGNOFF PASS grayling_mgt_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

  The routed-design gate, both clock reports, the pin check and the own
  checks passed after the runs.
- `make signoff SIGNOFF_FLAGS=--release` in a clean clone at commit
  `bb1c0b2`, inside the workspace, rebuilt the same DEF (`263ecd07`) and its
  views and gave SIGNOFF PASS for grayling_mgt_1250 (30 passed; not
  applicable: frozen, antenna, levels, faults). Its grayling_mgt run was
  killed by the machine's memory limit, because two drc draws and an early
  sign-off run of ours stood beside it. The same command line,
  `signoff run signoff/grayling_mgt.toml -j 6 --release`, run again in that
  clone beside the 1250 run, gave SIGNOFF PASS for grayling_mgt (30 passed,
  59 minutes). The routed-design gate, clock reports, pin check and own
  checks of that make passed.
- `.ci/run` was not run by us in a clean clone at this layout. The early
  sign-off of the placed design, which CI runs, passed without pending rows
  (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3).

The first layout of the repair (sources of `0181c8e`) failed the sdc limit
of one core period on every maximum delay, because its bound ended at the
`reg_ack` port and the timer takes the port's 1.8 ns output budget off such
a bound. The bound now ends at the gate's input. Synthesis follows the
constraints, so the change gave a new netlist, and the layout was built again
from it.

Figures are from the whole runs at `c57a101` (runs/signoff.csv).

| target (the specification's) | limit | 1250 grade, 0.800 ns | 1.125 GHz, 0.888 ns | run |
|---|---|---|---|---|
| hop latency, uncontended | at most 5 cycles | 5 cycles, 4.0 ns | 5 cycles, 4.44 ns | bench `test=latency` |
| first-copy latency | at most 9 cycles | 8 cycles, 6.4 ns | 8 cycles, 7.1 ns | bench `test=latency` |
| sustained rate | at least 0.95 of min(walkers/10, 4) | 4.000 copies a cycle, 5.0 x 10^9 replications/s | 4.000, 4.5 x 10^9 replications/s | bench `test=workload` |
| setup, func SS / TT / FF | at least 0 | +35.5 / +171.2 / +225.4 ps | +122.5 / +224.2 / +278.4 ps | slack |
| setup, shift SS | at least 0 | +4,797.1 ps | the same | slack |
| hold, both modes, SS / TT / FF | at least 0, +5 ps kept for the chip | +13.8 / +10.1 / +6.4 ps | the same | slack |
| port registers from the mean | 5% of the period | 25.6 ps (band 40.0 ps) | 25.6 ps (band 44.4 ps) | clocks |
| longest maximum delay | one core period | 0.800 ns | 0.888 ns | sdc |
| static IR drop, VDD / VSS | at most 3% | 2.19% / 2.06% (macros at 2.0 and 1.12 mW) | 1.97% / 1.86% (1.8 and 1.0 mW) | ir |
| power at the workload | | 148.96 mW (124.77 mW in the macros, an estimate) | 134.44 mW (112.61 mW) | power |
| synthesized cells | ceiling 146,000 | 73,458 (73,328 logic cells counted) | the same | size |
| cell area, utilization after routing | | 14,036.1 um2, 64.6% of the core | the same | placement |
| outline, pins | die 304.02 x 152.01 um, pins of 1.2 | equal: 1,628 of 1,628 pins, 57.24% starting utilization | the same | goals, `make check-pins` |
| hold buffers | | 3,184 (722 on scan links, 176 on macro inputs) | the same | `make record-hold` |
| SLVT share of instances | at most 32% | 18.34% of all, 20.88% of logic cells | the same | `make checks` |
| scan chains, pass-through | 16 within 5%; 3 stages on 576 bits | 16 of 1,070 to 1,071 flops; 3 on all 576 | the same | `make checks` |
| mutants caught | 85% of 30, 70% of 20 | 90.0%, 85.0% | 90.0%, 85.0% | mutants |
| line and branch coverage | at least 90% | 99.42%, 99.19% | the same | coverage |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond the stock classes in the default draw, LVS clean | the same | routing, drc, lvs |

Release 1.3.1 beside the earlier releases (each column from its own release
or whole sign-off run):

| figure | 1.3.1 at 1.25 GHz | 1.3.1 at 1.125 GHz | 1.3 at 1.25 GHz | 1.3 at 1.125 GHz | 1.2 (layout of aa82284) | 1.1 (layout of 79901a3) |
|---|---|---|---|---|---|---|
| sign-off | signed off | signed off | signed off | signed off | signed off | signed off |
| setup, func SS | +35.5 ps | +122.5 ps | +36.4 ps | +116.9 ps | +39.8 ps | +57.8 ps |
| hold, FF / SS | +6.4 / +13.8 ps | +6.4 / +13.8 ps | +6.2 / +13.5 ps | +6.2 / +13.5 ps | +6.4 / +15.7 ps | +6.1 / +14.3 ps |
| hold buffers | 3,184 | 3,184 | 2,428 | 2,428 | 2,691 (the 1.1 layout) | 2,691 |
| cell area | 14,036.1 um2 | 14,036.1 um2 | 13,871.1 um2 | 13,871.1 um2 | 13,867.1 um2 | 13,820.1 um2 |
| power at the workload | 148.96 mW | 134.44 mW | 148.80 mW | 134.29 mW | 134.29 mW | 134.27 mW |
| IR drop VDD / VSS | 2.19% / 2.06% | 1.97% / 1.86% | 1.90% / 2.07% | 1.71% / 1.86% | 1.78% / 1.88% | 1.78% / 1.88% |
| DRC windows read | 100 of 496 (default draw) | the same GDS | 330 of 496 (12 draws) | the same GDS | 332 of 496 (12 draws) | 376 of 496 (29 draws) |

Closed for 1.3.1 at both grades: the repair and its test (the locked
bench's handshake run), function, latency and rate, setup and hold in both
modes at every corner with 6 ps of hold kept for the chip, `scan_en` timed in
shift mode, the bound from `mgmt_rst_n` to the `reg_ack` gate within one core
period, the port register band, electrical, clocks, routing, LVS, static IR
drop, power, the outline and pins of 1.2, scan chains, the pass-through, the
SLVT share, clock gating, equivalence, crossings, coverage, mutants and the
views. signoff/pending is empty.

Open for 1.3.1:

- The layout takes 3,184 hold buffers against 1.3's 2,428, nearly all of the
  difference in functional chains (2,270 against 1,545). The one flow
  difference is the shift scenes, which now time every capture path, and we
  have not traced which repairs they called for.
- The sampled DRC on the 1.3.1 GDS read only its default draw, 100 of the
  496 windows, with 0 markers beyond the stock classes. Draws with seeds 2
  and 3 were stopped to give the release runs memory, so 396 windows stay
  unread (runs/drc_windows.rst lists them).
- The worst port register sits 25.6 ps from the mean against the 40.0 ps
  band at 1.25 GHz, and hold at FF keeps 1.4 ps beyond the +5 ps for the
  chip.
- The two whole runs side by side need most of the machine's 48 GB, so
  `make signoff` wants the machine to itself; with other runs beside it one
  whole run was killed.
- The models, the `pt_in` delay cells and the errors run at 16 walkers stand
  as in 1.1 (section Release 1.1).

### Previous release, 1.3

Release 1.3 was **signed off** at both speed grades: `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit `3aa73ff`, inside the
workspace, built the layout (DEF SHA-256 `de4e97b5`) and its views and gave
SIGNOFF PASS for grayling_mgt and grayling_mgt_1250 (30 passed each; not
applicable: frozen, antenna, levels, faults) in 39 minutes. `.ci/run` passed
in 12.0 minutes at `167cb84`. Its layout was the 1.2 function built at
0.800 ns with three flow changes (the scan reorder follows inverters, the
core is held at 547 rows, port capture registers aim 15 ps ahead of the
mean), and its figures stand in the table above and in runs/grade_1250.rst.
Its open items were 166 of 496 DRC windows never read in twelve draws
(runs/drc_windows_1_3.rst), the worst port register 34.3 ps from the mean
against 40.0 ps at 1.25 GHz, hold at FF 1.2 ps beyond the +5 ps for the
chip, and the memory of side-by-side runs. It also had the register port
fault and the two constraint faults that 1.3.1 repairs.

### Previous release, 1.2

Release 1.2 added a clear flag to READ_COUNTER and set the ID version to 2.
It was a functional ECO on the signed-off layout of release 1.1, with the RTL
and test changes as patches applied to a copy of the frozen sources
(runs/eco_counter_clear.rst). Those patches now stand in rtl/, model/, tb/,
tests/cases and design.json, and the patch set and the ECO's configuration
have left the build.

Release 1.2 was **signed off** as follows.

- `make signoff SIGNOFF_FLAGS=--release` in a clean clone at commit `10822ed`
  built the 1.1 layout (DEF SHA-256 `b16edf94`, checked against
  eco/counter_clear/start.sha256), the ECO on it (final DEF SHA-256
  `fb78e5c5`, as in views/counter_clear/manifest.tsv) and its views, and
  gave:

      SIGNOFF PASS grayling_mgt_counter_clear: 30 passed; not applicable: lock, antenna, levels, faults

  The clone stood outside the project's workspace, where the lock check has
  no locked copy to compare, so it reported lock as not applicable; the same
  check passes in the working checkout (2 of 2, whole run at 77811f4). The
  rebuilt check found the five views equal to the committed ones, and the
  record check all 26 figures in agreement with runs/signoff.csv. The ECO's
  routed-design gate, clock report and own checks after it passed (exit 0).
  The run took 80 minutes (runs/signoff.rst, section Release 1.2). The clone
  was the one in which `.ci/run` had passed at aa82284, brought to 10822ed
  by a fast-forward; no layout source changed in between.
- `.ci/run` in a clean clone at commit `700ef47`, alone on the machine,
  passed in 25.5 minutes (18 steps), and in 33.1 minutes at `aa82284` with a
  whole sign-off run beside it (runs/ci.rst).

At release 1.2 `signoff/pending` was empty. Figures are from the whole sign-off run of the
ECO with `--record` at commit 77811f4 (the layout of aa82284) unless the last
column says otherwise; runs/signoff.csv holds them, and the release run gave
the same.

| target (the specification's) | limit | 1.2 (ECO, layout of aa82284) | 1.1 (layout of 79901a3) | run, commit (1.2) |
|---|---|---|---|---|
| hop latency, uncontended | at most 5 cycles | 5 | 5 | bench `test=latency`, whole run |
| first-copy latency, uncontended | at most 9 cycles | 8 | 8 | bench `test=latency`, whole run |
| sustained rate over min(walkers/10, 4) | at least 0.95 | 1.00 (4.000 copies a cycle) | 1.00 | bench `test=workload`, whole run |
| clearing reads add up to the events | exact | exact in every phase of `test=counter_clear` | (no clear) | bench, whole run |
| synthesized cells | about 85,000 (lock: at most 146,000) | 72,660 (the reference), 73,002 (the cone's synthesis at the ECO's margin) | 72,415 | size check at 10822ed and in the whole run |
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps | slack at least 0 | +39.8 ps func, +4.82 ns shift; +215.4 / +272.9 ps func at TT / FF | +57.8 ps func | whole run |
| hold at SS and FF, 8 ps | at least 0; +5 ps kept for the chip | +6.4 ps at FF, +15.7 ps at SS, both modes | +6.1 / +14.3 ps | whole run |
| port registers near the mean clock arrival | 5% or 30 ps | within 29.8 ps | within 29.7 ps | whole run (clocks) |
| static IR drop per rail | at most 3% | 1.78% VDD (12.4 mV), 1.88% VSS (13.2 mV) | 1.78% / 1.88% | whole run |
| power at the workload | | 134.29 mW (112.61 mW in the macros, an estimate) | 134.27 mW | whole run |
| ECO: cells added, removed, resized, moved | 2,300, 1,352, 536, 0 | 1,884, 1,352, 0, 0 | | whole run (frozen) |
| ECO: nets rerouted | at most 5,000 | 4,711 | | whole run (frozen) |
| ports, pins, pin order, outline, clock tree, placement, M8 and M9 | unchanged from 1.1 | 0 changes (1,352 listed removals) | | whole run (frozen) |
| scan chains | 16, within 5% | 16 chains of 1,070 to 1,071 flops (the 1.1 chains, no flop added), flushed in simulation | the same | `make eco-checks` at 10822ed |
| pass-through | exactly 3 flop stages | 3 on all 576 bits | the same | `make eco-checks` at 10822ed |
| SLVT share of instances | at most 32% | 13.89% of logic cells, 12.49% of all | 13.76%, 12.39% | `make eco-checks` at 10822ed |
| clock gating throughout | every ungated register listed with its reason | 76.5% of registers behind a gate, 85.14% without the pass-through; the clear joins the counters' gate enables | 76.55%, 85.14% | `make eco-checks` at 10822ed |
| starting utilization, 2:1 outline | 57%; die 46,200 to 46,230 um2, aspect 1.99 to 2.01 | unchanged: die 304.02 x 152.01 um (46,214 um2, 2.00) | the same | whole run (goals, frozen outline) |
| routing, DRC, LVS | clean | 0 router violations; 0 DRC markers beyond the stock classes in 332 of 496 windows (12 draws), 315 of the 462 that the ECO changed; LVS clean | 376 of 496 windows (29 draws) | release run; the whole run's drc draw and seeds 2 to 12 (runs/drc_windows_counter_clear.rst) |
| equivalence | equal to the patched RTL | equiv (reference) and rtl pass; our own check of the patch stage's netlist passes | | equiv at 10822ed, rtl in the whole run, `make eco-equiv` |
| line and branch coverage | at least 90% | 99.4% lines, 99.2% branches | 99.3%, 98.9% | whole run |
| mutants caught | 85% of 30, 70% of 20 | 90.0%, 80.0% | 93.3%, 80.0% | whole run (runs/mutants.rst) |
| CI time | at most 35 minutes | 25.5 minutes alone, 33.1 with a sign-off run beside it | 27.3 minutes | `.ci/run` in clean clones at 700ef47 and aa82284 (runs/ci.rst) |

Closed for 1.2: the change and its tests, the review, the ECO's cone,
targets and frozen check, function, latency and rate, setup and hold in both
modes at every corner with 6 ps of hold kept for the chip, electrical,
clocks, routing, LVS, static IR drop, scan chains, the pass-through, the
outline, the SLVT share, clock gating, equivalence with the patched RTL,
coverage, mutants and CI time.

Open:

- The sampled DRC on the 1.2 GDS read 315 of the 462 windows that the ECO
  changed (138 of the 149 under a new or removed cell) in 12 draws, the most
  that the plan allows, all with 0 markers beyond the stock classes. The
  other 147 changed windows (11 under a changed cell, 136 crossed only by
  rerouted wires, 103 of them more than half over macros) were never read,
  and runs/drc_windows_counter_clear.rst lists them. Rerouted wires reach 462
  windows because the router moved 4,711 nets, some of them long.
- Hold at FF has 1.4 ps beyond the +5 ps kept for the chip (1.1 in 1.1).
- The models, the `pt_in` delay cells and the errors run at 16 walkers stand
  as in 1.1 (section Release 1.1).
- The timing-driven global placer stopped with an internal error when most
  cells were fixed, so the ECO places its cells by wire length alone
  (runs/eco_counter_clear.rst).

## Rebuilding a release

Each release is rebuilt and signed off again from a clean checkout of its
commit with the command below.

| release | commit | command | configuration |
|---|---|---|---|
| 1.3.1 | `bb1c0b2` (layout sources of `0727f12`) | `make signoff SIGNOFF_FLAGS=--release` | signoff/grayling_mgt_1250.toml and signoff/grayling_mgt.toml on one layout, side by side |
| 1.3 | `3aa73ff` | `make signoff SIGNOFF_FLAGS=--release` | signoff/grayling_mgt_1250.toml and signoff/grayling_mgt.toml on one layout, side by side |
| 1.2 | `10822ed` | `make signoff SIGNOFF_FLAGS=--release` | signoff/grayling_mgt_counter_clear.toml (the 1.1 layout, then the ECO on it) |
| 1.1 | `e1ca787` | `make signoff SIGNOFF_FLAGS=--release` | signoff/grayling_mgt.toml |
| 1.0 | `55c3dc1` | `make signoff SIGNOFF_FLAGS=--release` | signoff/grayling_mgt.toml |

The locked copy of the project's bench and limits now holds the bench of
1.3.1 (the held CMD writes in the handshake run) and the limits of the 1250
grade. None of the signed-off commits has both in that form, so at each of
them the lock check fails inside the project's workspace, and outside it, where no
locked copy is found, it reports lock as not applicable. Each release's lock
was judged in its own runs: the release runs of 1.0 (at `077024b`) and 1.1
(at `e1ca787`) passed it, and for 1.2, whose release run stood outside the
workspace, it passed in the whole sign-off run at `77811f4`. The release run
of 1.3 (at `3aa73ff`) passed it with the bench of that time, and that of
1.3.1 (at `bb1c0b2`) with the present locked copy.

The functional ECO rules of release 1.2 (eco/eco.mk, tools/eco.mk and the
flow's eco_patch, eco_cone, eco_design, eco_except and eco_windows scripts)
stay in the tree outside the build and CI, and run at commit `10822ed`. The
flow's own ECO stage (flow/eco.tcl) is part of every layout.

## Release 1.2

Release 1.2 is the block's first functional change after sign-off, built as an
ECO on the 1.1 database that the frozen flow rebuilds (its DEF keeps SHA-256
`b16edf94`, which make checks before the ECO starts).

- **The change.** READ_COUNTER with ARG1 bit 0 set returns the counter and
  clears it at one edge, keeping the events of that edge, and the ID reads
  version 2 (0x474D0230 at 48 walkers). doc/interface.rst gives the rules,
  the resets and the meeting of a clear with an event, and
  doc/design_review.rst the review of the change (nine findings).
- **Patches.** eco/counter_clear/rtl.patch (splice engine, counters, register
  port) and eco/counter_clear/tests.patch (reference model, bench, cases and
  the new run `test=counter_clear`), applied by make to a copy under
  build/eco/counter_clear/src. The new run fails on the 1.1 RTL.
- **The ECO.** An equivalence run of the patched netlist against the 1.1
  netlist lists the 398 changed points (384 counter bits, 12 gate enables,
  `reg_rdata` bits 8 and 9), the script stops unless the list is exactly
  these, and their cones (1,512 cells) are copied into the 1.1 database. The
  1,352 cells of 1.1 that fed only the old inputs are swept, the new cells are
  placed with every start cell fixed and repaired on placement wires, 2,174
  nets are routed again incrementally, and then the 1.1 timing ECO and final
  stages run unchanged. The cone is synthesised at 150 ps more setup
  uncertainty (eco/counter_clear/synth_margin.sdc), because it is placed
  without the flow's timing-driven placement.
- **Run time.** About 11 minutes from the 1.1 database to the ECO's final
  stage, against about 18 for a full rebuild of the 1.1 layout.

The views of 1.2 stand in views/counter_clear (LEF, Liberty at SS, TT and FF,
manifest), written by `make eco-views eco-views-save` and compared by the
sign-off's rebuilt check. The LEF equals 1.1's below its first line, so the
block keeps its pins. The bank-to-macro table and the pin table are those of
1.1, since no macro or pin moved.

| figure | 1.0 (layout of 990292d) | 1.1 (layout of 79901a3) | 1.2 (layout of aa82284) |
|---|---|---|---|
| setup, func SS | +38.4 ps | +57.8 ps | +39.8 ps |
| hold, FF / SS | +6.1 / +26.6 ps | +6.1 / +14.3 ps | +6.4 / +15.7 ps |
| cell area | 14,041.9 um2 | 13,820.1 um2 | 13,867.1 um2 |
| power at the workload | 134.886 mW | 134.27 mW | 134.29 mW |
| IR drop VDD / VSS | 1.80% / 1.89% | 1.78% / 1.88% | 1.78% / 1.88% |
| mutants, all / control | | 93.3% / 80.0% | 90.0% / 80.0% |
| DRC windows read | 218 of 496 | 376 of 496 (29 draws) | 332 of 496 (12 draws) |
| CI time | 61 min | 27.3 min | 25.5 min (33.1 with a sign-off run beside it) |

## Release 1.1

Release 1.1 was signed off by `make signoff SIGNOFF_FLAGS=--release` in a
clean clone at commit `e1ca787` (SIGNOFF PASS grayling_mgt: 30 passed; not
applicable: frozen, antenna, levels, faults), on the layout built by the flow
of commit `6bb2b8f` from the RTL of commit `0149e68`. Its layout has the DEF SHA-256
`b16edf94`, which the 1.2 ECO checked before it started. Its open items, which 1.2 keeps, were: 120 of the
496 windows never read by the sampled DRC in 29 draws on its GDS, hold at FF
only 1.1 ps beyond the 5 ps kept for the chip, one delay cell on each `pt_in`
bit, hand-off models about 21 ps pessimistic on 76 lane outputs at SS, and
the bench's errors run at 16 walkers, which stops on its own watchdog.

Release 1.1 is the first power release. It keeps the function, the ports and
every 1.0 target, and changes the following.

- **Clock gating throughout.** The register port's input word and the splice
  engine's pointers, counts and free-list write registers, 147 registers that
  1.0 left ungated, are behind clock gates (RTL commit `0149e68`). The locked
  bench passes unchanged. Every register that stays ungated is listed in
  checks/ungated.txt with its design reason.
- **Hold buffers.** 2,691 instead of 7,613. The macros and the input-capture
  registers are clocked ahead of their neighbours by planned skew, and hold is
  repaired once, at global routing, aimed at the margin alone
  (runs/hold_repair.rst).
- **Power.** 134.27 mW at the workload (134.886 mW in 1.0), 21.66 mW without
  the macros (22.3 mW), of which the clock tree takes 5.03 mW
  (runs/power.rst).
- **CI time.** 27.3 minutes instead of 61, with every step kept
  (runs/ci.rst).
- **Documents.** The specification, integration notes, review table and run
  records are written as the team's notes.

| figure | 1.0 (layout of 990292d) | 1.1 (layout of 79901a3) |
|---|---|---|
| setup, func SS | +38.4 ps | +57.8 ps |
| hold, FF / SS | +6.1 / +26.6 ps | +6.1 / +14.3 ps |
| hold buffers | 7,613 | 2,691 |
| placed cells | 93,959 | 89,804 |
| cell area | 14,041.9 um2 | 13,820.1 um2 |
| power at the workload | 134.886 mW | 134.27 mW |
| registers behind a gate | 75.69% | 76.55% |
| IR drop VDD / VSS | 1.80% / 1.89% | 1.78% / 1.88% |
| DRC windows read | 218 of 496 | 376 of 496 (29 draws) |
| CI time | 61 min | 27.3 min |

The views of 1.1:

| view | where | rebuilt by |
|---|---|---|
| LEF abstract | views/grayling_mgt.lef | `make views views-save` |
| Liberty models, SS, TT, FF (functional mode) | views/grayling_mgt_{slow,typical,fast}.lib | `make views views-save` |
| GDS, DEF, netlist, SPEF, SDC of both modes | build/layout/views, listed with size and SHA-256 in views/manifest.tsv | `make views` |
| bank-to-macro table | doc/bank_map.rst | `make update-doc-tables` |
| pin table and integration notes | doc/integration_pins.rst, doc/integration.rst | `make update-doc-tables` |
| measured latency and rate | runs/performance.rst | `make performance performance-record` |

`make views-check` builds the views again and compares them with the
committed ones and the manifest.

## Release 1.0

Release 1.0 is the block at the layout of commit `990292d`, with the views
committed at `dffd031`. It was signed off by `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout at commit `077024b` (SIGNOFF
PASS, 30 passed, nothing open). To rebuild it, check out commit `55c3dc1` and
run `make signoff SIGNOFF_FLAGS=--release`; its README gives its figures.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models holds the macro simulation models |
| tb/ | the self-checking testbench and the runs at other walker counts |
| model/ | the Python reference model and the generator of tests/cases |
| murphi/ | Murphi models of the splice protocol and the walker pipeline |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS scripts with their settings, the view, table, picture and record generators |
| checks/ | the project's own checks: scan shift, four-state reset, pass-through, chains, SLVT share, utilization, clock gating, the hand-off views |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | the sign-off configurations of both speed grades (grayling_mgt.toml, grayling_mgt_1250.toml) with the layout's files in grayling_mgt_layout.toml, the specification's limits of both grades and the pending list |
| eco/ | the make rules of a functional ECO's stages; an ECO keeps its patches, points, start hash and configuration in eco/NAME (release 1.2's stand at commit `10822ed`) |
| doc/ | specification, interface, design review and integration notes, and the macro map and pin table generated from the layout |
| runs/ | the run table (runs/runs.csv), a record of each run that decided something, and the pictures of the runs |
| views/ | the committed hand-off LEF and Liberty models of the 0.800 ns layout (release 1.3.1), and the manifest of the other views, with the functional SDC of each grade; views/counter_clear holds those of release 1.2, the pin reference of later layouts |

## Building and testing

The project needs the `signoff` command (its sign-off), Verilator, OpenROAD,
KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst. `build/`
may be a link to a cache folder.

The test command is `make ci` (what `.ci/run` calls).

| command | result |
|---|---|
| `make ci` | as one parallel make of six jobs: model tests, case check, the grade check, sign-off of lock, design and bench (and design of the 1250 configuration), and mutants, beside the flow through detailed routing, the ECO stage and the final stage; the floorplan check, early sign-off and equivalence on the placed design, the clock report on the tree, and the six final timing sessions, the routed-design gate, the clock report of the final layout, the goals, equivalence of the final netlist and the own checks on the final layout |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make eco`, `make gds` | synthesis, layout through placement, through the ECO stage on the routed layout, through GDS, against the 1250 grade's constraints (`SPEED_GRADE=1125`, best with `SYNTH_DIR`, `NETLIST` and `LAYOUT_DIR` of its own, builds against 1.125 GHz) |
| `make goals` | the outline and bench goals of the locked limits on the final layout |
| `make performance`, `make performance-record` | the bench's workload and latency runs at 16 to 48 walkers, and their table in runs/performance.rst |
| `make checks`, `make check-clocks`, `make check-clocks-final` | the own checks and the clock report on the newest layout; the clock report of the final layout as extracted, which also holds every macro ahead of its write-data registers at FF |
| `make check-grades`, `make check-pins` | the 1250 design description against design.json (core clock only); the built LEF's outline and pins against release 1.2's |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make doc-tables`, `make update-doc-tables` | the macro map and the pin table of the integration notes from the final DEF, into build/doc and then into doc/ |
| `make views` | the hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC and their manifest |
| `make views-save`, `make views-check` | copy the LEF, Liberty and manifest to views/; build the views again and compare the committed ones |
| `make check-abstract`, `make check-model-timing` | the abstract against the DEF; port slack through the models against the netlist at SS and FF |
| `make check-views-bad` | each view check on spoiled inputs, which must fail |
| `make pictures`, `make pictures-keep PICTURE_RUN=X` | pictures of the routed cells by unit, the global route congestion and the static drop of each rail, in build/pictures, and their copies in runs/pictures |
| `make final-timing` | the final layout timed one mode and corner a session as sign-off times it, into build/layout/reports/final_timing.tsv; `TIMING_GRADE=1125` with the 1.125 GHz constraints |
| `make records` | the worst paths, the flow against sign-off, the hold buffer census and the power by group of the newest layout and sign-off run, for runs/ (`SIGNOFF_OUT`, `PATHS_NAME` and `RECORD_GRADE` for the other grade); `make record-drc` places the drc windows of several runs on the die's grid and lists those that no run read |
| `make drc-seeds` | further draws of the sampled DRC on the final GDS, one sign-off run a seed (`DRC_SEEDS`) |
| `make signoff` | the layout to GDS and its views, the whole sign-off runs of signoff/grayling_mgt_1250.toml and signoff/grayling_mgt.toml side by side (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_FLAGS_1250` apart for the 1250 run), then the routed-design gate, clock reports, pin check and own checks |
| `make eco-sources ECO=NAME`, `make eco-synth`, `make eco-cone` | the sources with the ECO's patches (eco/NAME) applied in build/eco/NAME/src; their synthesis; the changed points and the cone to copy |
| `make eco-patch`, `make eco-timing`, `make eco-final`, `make eco-gds` | the ECO on the final database: cone copy, sweep, placement and incremental route; then the timing ECO stage, final stage and GDS on it |
| `make eco-patch-check`, `make eco-equiv`, `make eco-route-check` | the patch stage's router markers and open nets; equivalence of the ECO netlist with the patched RTL; the routed-design gate of the ECO's final stage |
| `make eco-views`, `make eco-views-save`, `make eco-views-check` | the ECO's hand-off views, their copy to views/NAME, and their rebuild and comparison |
| `make eco-checks`, `make eco-check-clocks`, `make eco-signoff-quick`, `make eco-except` | the own checks and the clock report on the ECO's layout; lock, design and bench of the ECO's configuration; the frozen check's exceptions from the patch stage's list of removed cells |
| `make eco-windows`, `make eco-record-drc ECO_DRC_RUNS=...` | the DRC windows that the ECO changed, and which drc draws on the ECO's GDS read them |
