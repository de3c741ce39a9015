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

The picture is the routed layout of commit `990292d` (`make picture-units`),
with the standard cells coloured by unit: the pass-through band and the
intake, splice engine and register port in the north, the two wings of bank
pairs with their channels and the head row below it, and the walkers, bank
arbiters and lanes in the south and centre. Clock, hold and repair buffers
are grey.

## Status

The design is **signed off** at release 1.0. The RTL is frozen at commit
`9f8d8ac`. The closed layout was built by the flow of commit `990292d`; the
views name `dffd031`, whose final report only adds the typical corner to the
same layout (DEF SHA-256 `4d1e4489`).

- `make signoff SIGNOFF_FLAGS=--release` from a clean checkout at commit
  `077024b` rebuilt the design from synthesis to GDS and every hand-off view
  (each equal to the committed ones and the manifest) and gave:

      SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

  The same run at commit `73a89f7` gave the same verdict and figures. All 23
  recorded figures agreed with `runs/signoff.csv`, written by the fourth whole
  run (`--record`, commit `4b27111`) and the constraint audit run
  (`--record`, commit `8fc10ba`) on the same layout. The routed-design gate,
  the clock report and the own checks passed after each run. The commits
  after `077024b` change only the README and runs/ (runs/signoff.rst).
- `.ci/run` in a clean checkout at commit `e5c04df` passed its 15 steps in
  61 minutes, the final timing sessions included.

`signoff/pending` is empty. Figures are from the fourth run unless the last column says otherwise; the release run gave the same slack, IR, power and cell figures to the last digit.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hop latency, uncontended | at most 5 cycles | 5 (at 40 and 48 walkers) | testbench `test=latency`; `make performance` at 3d8dc09 |
| first-copy latency, uncontended | at most 9 cycles | 8 (at 40 and 48 walkers) | testbench `test=latency`; `make performance` at 3d8dc09 |
| sustained rate over min(walkers/10, 4) | at least 0.95 | 1.00 at 40 and 48 (4.000 copies a cycle); 1.80, 1.63, 1.25 at 16, 24, 32 | testbench `test=workload`; `make performance` at 3d8dc09 (runs/performance.rst) |
| synthesized cells | about 85,000 (lock: at most 146,000) | 72,567 at 48 walkers, the largest legal count; 93,959 placed | synthesis at 9f8d8ac (runs/synth_sizing.rst) |
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps | slack at least 0 | +38.4 ps func, +4.81 ns shift; +203.2 / +291.6 ps func at TT / FF | fourth run |
| hold at SS and FF, 8 ps | slack at least 0; +5 ps kept for the chip | +6.1 ps at FF, +26.6 ps at SS, both modes | fourth run |
| port registers near the mean clock arrival | 5% or 30 ps | 19.3 ps at SS | clock report on the final layout (`make check-clocks`) |
| static IR drop per rail | at most 3% | 1.80% VDD (12.6 mV), 1.89% VSS (13.2 mV) | fourth run (runs/ir_drop.rst) |
| power at the workload |  | 134.9 mW (112.6 mW in the macros, an estimate) | fourth run |
| hold buffers | fewer than 8,000 | 7,613 (16,237 before), scan links 995 | `make record-hold` on the final layout (runs/hold_repair.rst) |
| SLVT share of instances | at most 32% | 12.48% of logic cells, 10.86% of all | own checks at 4b27111 |
| starting utilization, 2:1 outline | 57%; die 46,200 to 46,230 um2, aspect 1.99 to 2.01 | 57.01%; die 304.02 x 152.01 um (46,214 um2, 2.00) | own checks; fourth run (goals) |
| scan chains | 16, within 5% | 16 chains of 1,070 to 1,071 flops, flushed in simulation | own checks at 4b27111 |
| pass-through | exactly 3 flop stages | 3 on all 576 bits | own checks at 4b27111 |
| clock gating throughout | every ungated register listed with its reason | 75.7% of registers behind a gate, 84.2% without the pass-through; 148 ungated without a design reason | own checks at 4b27111 (runs/own_checks.rst) |
| routing, DRC, LVS | clean | 0 router violations; 0 DRC markers beyond the stock classes in 218 of 496 windows (three seeds); LVS clean | fourth run and two drc runs (runs/signoff.rst) |
| hand-off models against the netlist | each port group within 5 ps or 2% of the period | all 20 groups within tolerance; abstract equal to the DEF | `make check-abstract check-model-timing` at 4b27111 (runs/views.rst) |
| line and branch coverage | at least 90% | 99.3% lines, 99.0% branches | fourth run |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 80.0% | fourth run (runs/mutants.rst) |

Closed: function, latency and rate, walker count, coverage and mutants,
setup and hold in both modes at every corner with 6 ps of hold kept for the
chip, electrical, clocks, routing, DRC on three samples, LVS, static IR drop,
hold repair load, scan chains, the pass-through, the outline, and the flow's
final timing against sign-off (all twelve mode and corner figures within
0.1 ps, `make final-timing`; runs/signoff.rst).

Open:

- 148 registers of the register port and the splice engine have a common load
  enable but no clock gate; the RTL was frozen before the gating check named
  them.
- Hold at FF has 1.1 ps beyond the +5 ps kept for the chip's flat timing.
- The drc check reads a sample: three seeds covered 218 of the die's 496
  windows.

## Release 1.0

Release 1.0 is the block at the layout of commit `990292d`, with its views:

| view | where | rebuilt by |
|---|---|---|
| LEF abstract | views/grayling_mgt.lef | `make views views-save` |
| Liberty models, SS, TT, FF (functional mode) | views/grayling_mgt_{slow,typical,fast}.lib | `make views views-save` |
| GDS, DEF, netlist, SPEF, SDC of both modes | build/layout/views, listed with size and SHA-256 in views/manifest.tsv | `make views` |
| bank-to-macro table | doc/bank_map.rst | `make update-doc-tables` |
| pin table and integration notes | doc/integration_pins.rst, doc/integration.rst | `make update-doc-tables` |
| measured latency and rate | runs/performance.rst | `make performance performance-record` |

`make views-check` builds the views again and compares them with the
committed ones and the manifest. The release run is the clean-checkout run
above: `make signoff SIGNOFF_FLAGS=--release` at commit `077024b`, SIGNOFF
PASS with nothing open, every view rebuilt equal. What stays open is listed
under Status.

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
| `make ci` | model tests, case check, sign-off of lock, design and bench, mutants, the flow through detailed routing and the ECO stage, the final timing sessions, the floorplan check, early sign-off on the placed design, the routed-design gate, the goals on the final layout, equivalence of the placed and final netlists, the clock report and the own checks |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make eco`, `make gds` | synthesis, layout through placement, through the ECO stage on the routed layout, through GDS |
| `make goals` | the outline and bench goals of the locked limits on the final layout |
| `make performance`, `make performance-record` | the bench's workload and latency runs at 16 to 48 walkers, and their table in runs/performance.rst |
| `make checks`, `make check-clocks` | the own checks and the clock report on the newest layout |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make doc-tables`, `make update-doc-tables` | the macro map and the pin table of the integration notes from the final DEF, into build/doc and then into doc/ |
| `make views` | the hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC and their manifest |
| `make views-save`, `make views-check` | copy the LEF, Liberty and manifest to views/; build the views again and compare the committed ones |
| `make check-abstract`, `make check-model-timing` | the abstract against the DEF; port slack through the models against the netlist at SS and FF |
| `make check-views-bad` | each view check on spoiled inputs, which must fail |
| `make pictures`, `make pictures-keep PICTURE_RUN=X` | pictures of the routed cells by unit, the global route congestion and the static drop of each rail, in build/pictures, and their copies in runs/pictures |
| `make final-timing` | the final layout timed one mode and corner a session as sign-off times it, into build/layout/reports/final_timing.tsv |
| `make records` | the worst paths, the flow against sign-off and the hold buffer census of the newest layout and sign-off run, for runs/; `make record-drc` lists the drc windows of several runs |
| `make signoff` | the layout to GDS and the hand-off views, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), then the routed-design gate, clock report and own checks |
