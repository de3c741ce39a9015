# Grayling-MGT

Grayling-MGT is the multicast group replication table of the chassis switch
traffic manager, one per ingress pipe. A packet descriptor names one of 2,048
groups. The block walks that group's chain of SEC-DED protected entries and
sends one 72-bit replication per entry to the egress queue manager on four
credit-controlled lanes, while table commands from a 250 MHz register port
insert and delete entries under traffic. It is built flat in ASAP7 at
1.125 GHz with 48 walkers, 16 entry macros (8 logical banks, each two 256x64
sub-banks) and 8 head macros, and it carries a neighbour's 576-bit bus through
three flop stages.

![Routed layout, cells by unit](doc/layout_routed.png)

The picture is the routed layout of release 1.1 (views of commit `79901a3`,
`make picture-units`), with the standard cells coloured by unit: the
pass-through band and the intake, splice engine and register port in the
north, the two wings of bank pairs with their channels and the head row below
it, and the walkers, bank arbiters and lanes in the south and centre. Clock,
hold and repair buffers are grey.

## Status

The design is **signed off** at release 1.1. The layout is built by the flow of
commit `6bb2b8f` (the views name `79901a3`, the last commit that changed a
layout source), from the RTL of commit `0149e68`.

- `make signoff SIGNOFF_FLAGS=--release` in a clean clone at commit `e1ca787`
  gave:

      SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

  The clone's layout was the one that its CI run had built from the clean
  checkout (the same DEF, SHA-256 `b16edf94`, as the committed manifest), and
  the run rebuilt and compared the GDS and every hand-off view. Its figures
  agree with `runs/signoff.csv`, written by the run with `--record` on the
  same clone at commit `8335b36` (bench, size, placement, routing, slack,
  power and goals). The routed-design gate, the clock report and the own
  checks after it passed (exit 0). The run took 76 minutes (runs/signoff.rst, section
  Release 1.1).
- `.ci/run` in a clean clone at commit `ba0bac7`, alone on the machine,
  passed in 27.3 minutes (runs/ci.rst).

`signoff/pending` is empty. Figures are from the release run unless the last
column says otherwise.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hop latency, uncontended | at most 5 cycles | 5 (at 40 and 48 walkers) | testbench `test=latency`: release run at 48; `make performance` at 0ae41b6 at 40 |
| first-copy latency, uncontended | at most 9 cycles | 8 (at 40 and 48 walkers) | testbench `test=latency`: release run at 48; `make performance` at 0ae41b6 at 40 |
| sustained rate over min(walkers/10, 4) | at least 0.95 | 1.00 at 40 and 48 (4.000 copies a cycle); 1.80, 1.63, 1.25 at 16, 24, 32 | testbench `test=workload`: release run at 48; `make performance` at 0ae41b6 at 16 to 40 (runs/performance.rst) |
| synthesized cells | about 85,000 (lock: at most 146,000) | 72,415 at 48 walkers, the largest legal count; 89,804 placed | sign-off size check; `make record-hold` (runs/hold_census.rst) |
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps | slack at least 0 | +57.8 ps func, +4.82 ns shift; +214.6 / +273.2 ps func at TT / FF | record run at 8335b36 |
| hold at SS and FF, 8 ps | slack at least 0; +5 ps kept for the chip | +6.1 ps at FF, +14.3 ps at SS, both modes | record run at 8335b36 |
| port registers near the mean clock arrival | 5% or 30 ps | within 29.7 ps at SS, 16.8 ps at FF | clock report on the final layout, extracted (`make check-clocks`) |
| static IR drop per rail | at most 3% | 1.78% VDD (12.4 mV), 1.88% VSS (13.2 mV) | release run (runs/ir_drop.rst) |
| power at the workload | | 134.27 mW (112.6 mW in the macros, an estimate; 21.66 mW without them) | record run at 8335b36 (runs/power.rst) |
| hold buffers | at most 4,000 | 2,691 (7,613 in 1.0) | `make record-hold` (runs/hold_repair.rst) |
| SLVT share of instances | at most 32% | 13.76% of logic cells, 12.39% of all | own checks in the CI run at ba0bac7 |
| starting utilization, 2:1 outline | 57%; die 46,200 to 46,230 um2, aspect 1.99 to 2.01 | 57.05%; die 304.02 x 152.01 um (46,214 um2, 2.00) | own checks; record run (goals) |
| scan chains | 16, within 5% | 16 chains of 1,070 to 1,071 flops, flushed in simulation | own checks in the CI run at ba0bac7 |
| pass-through | exactly 3 flop stages | 3 on all 576 bits | own checks in the CI run at ba0bac7 |
| clock gating throughout | every ungated register listed with its reason | 76.55% of registers behind a gate, 85.14% without the pass-through; every ungated register has a design reason | own checks (runs/own_checks.rst) |
| routing, DRC, LVS | clean | 0 router violations; 0 DRC markers beyond the stock classes in 376 of 496 windows (29 draws); LVS clean | release run; drc runs with seeds 2 to 29 (runs/drc_windows.rst) |
| hand-off models against the netlist | each port group within 5 ps or 2% of the period | every group within it at SS and FF; 80 single ports beyond, the model on the pessimistic side | `make check-abstract check-model-timing` on the 1.1 layout (runs/views.rst, Release 1.1) |
| line and branch coverage | at least 90% | 99.3% lines, 98.9% branches | release run |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 80.0% | release run (runs/mutants.rst) |

Closed: function, latency and rate, walker count, clock gating throughout,
setup and hold in both modes at every corner with 6 ps of hold kept for the
chip, the hold buffer target, electrical, clocks, routing, LVS, static IR drop,
scan chains, the pass-through, the outline, CI time, and the sampled DRC over
three quarters of the die's windows.

Open:

- 120 of the die's 496 windows were never read by the sampled DRC in 29
  draws. 97 of them lie over the macros, which the draws rarely take, and the
  rest are strips between macros (runs/drc_windows.rst has the map).
- Hold at FF has 1.1 ps beyond the +5 ps kept for the chip, as in 1.0. The
  worst end is a bank arbiter's write data into bank 6's macro, the pair with
  the smallest planned lead.
- Each `pt_in` bit still takes one delay cell (576 of the 2,691 hold
  buffers), because its 0 ps minimum delay counts from the reference
  register's early arrival.
- The hand-off models read 76 lane outputs about 21 ps lower than the netlist
  at SS, the netlist's reconvergence credit. The model is the pessimistic
  side (runs/views.rst).
- The bench's errors run at 16 walkers stops on its own watchdog, at 1.0 and
  1.1 alike, because the 48 walk-limit walks take three rounds there. It
  stays a listed miss of runs/performance.rst, with the bench unchanged.

## Release 1.1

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
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes, and the macro map and pin table generated from the layout |
| runs/ | the run table (runs/runs.csv), a record of each run that decided something, and the pictures of the runs |
| views/ | the committed hand-off LEF and Liberty models, and the manifest of the other views |

## Building and testing

The project needs the `signoff` command (its sign-off), Verilator, OpenROAD,
KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst. `build/`
may be a link to a cache folder.

The test command is `make ci` (what `.ci/run` calls).

| command | result |
|---|---|
| `make ci` | as one parallel make of six jobs: model tests, case check, sign-off of lock, design and bench, and mutants, beside the flow through detailed routing, the ECO stage and the final stage; the floorplan check, early sign-off and equivalence on the placed design, the clock report on the tree, and the six final timing sessions, the routed-design gate, the goals, equivalence of the final netlist and the own checks on the final layout |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make eco`, `make gds` | synthesis, layout through placement, through the ECO stage on the routed layout, through GDS |
| `make goals` | the outline and bench goals of the locked limits on the final layout |
| `make performance`, `make performance-record` | the bench's workload and latency runs at 16 to 48 walkers, and their table in runs/performance.rst |
| `make checks`, `make check-clocks` | the own checks and the clock report on the newest layout; `make check-clocks CLOCK_REPORT_DB=build/layout/final.odb CLOCK_REPORT_SPEF=build/layout/final.spef` reads the final layout as extracted |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make doc-tables`, `make update-doc-tables` | the macro map and the pin table of the integration notes from the final DEF, into build/doc and then into doc/ |
| `make views` | the hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC and their manifest |
| `make views-save`, `make views-check` | copy the LEF, Liberty and manifest to views/; build the views again and compare the committed ones |
| `make check-abstract`, `make check-model-timing` | the abstract against the DEF; port slack through the models against the netlist at SS and FF |
| `make check-views-bad` | each view check on spoiled inputs, which must fail |
| `make pictures`, `make pictures-keep PICTURE_RUN=X` | pictures of the routed cells by unit, the global route congestion and the static drop of each rail, in build/pictures, and their copies in runs/pictures |
| `make final-timing` | the final layout timed one mode and corner a session as sign-off times it, into build/layout/reports/final_timing.tsv |
| `make records` | the worst paths, the flow against sign-off, the hold buffer census and the power by group of the newest layout and sign-off run, for runs/; `make record-drc` places the drc windows of several runs on the die's grid and lists those that no run read |
| `make drc-seeds` | further draws of the sampled DRC on the final GDS, one sign-off run a seed (`DRC_SEEDS`) |
| `make signoff` | the layout to GDS and the hand-off views, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), then the routed-design gate, clock report and own checks |
