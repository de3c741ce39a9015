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

![Placed layout](doc/layout_placed.png)

The picture is the placed design (`make place-picture`): the pass-through band
in the north, the two wings of bank pairs and the head row below it, and the
walker region in the south and centre.

## Status

The design is **not signed off**. The RTL is frozen at commit `9f8d8ac`
(later RTL changes need a reason from a report, a review or a failing test).
The layout runs from the netlist to GDS in about seven minutes. The first
whole sign-off run on it, at commit `e2ea86c` with the flow changes of
`98599d0`, passed 27 checks and failed static IR drop (its `record` failure
was the first `runs/signoff.csv`, now committed):

    SIGNOFF FAIL grayling_mgt (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

IR drop is the one row in `signoff/pending`. `make signoff` from a clean
checkout at `d7af5fa` then gave:

    SIGNOFF OPEN grayling_mgt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Figures are from these runs unless the last column says otherwise.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hop latency, uncontended | at most 5 cycles | 5 | testbench `test=latency` |
| first-copy latency, uncontended | at most 9 cycles | 8 | testbench `test=latency` |
| sustained rate over min(walkers/10, 4) | at least 0.95 | 1.00 (4.000 copies a cycle at 48 walkers) | testbench `test=workload` |
| synthesized cells | about 85,000 | 72,567 at 48 walkers, the largest legal count | synthesis, 9f8d8ac (runs/synth_sizing.rst) |
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps | slack at least 0 | +29.6 ps func, +4.80 ns shift | whole sign-off |
| hold at SS and FF, 8 ps | slack at least 0 | +0.1 ps at FF, +11.7 ps at SS (both modes) | whole sign-off |
| port registers near the mean clock arrival | 5% or 30 ps | 20.9 ps | whole sign-off |
| static IR drop per rail | at most 3% | **9.2% (VSS), 9.1% (VDD): open** | whole sign-off |
| power at the workload | | 135.6 mW (112.6 mW in the macros) | whole sign-off |
| SLVT share of instances | at most 32% | 11.95% | own checks (runs/own_checks.rst) |
| starting utilization, 2:1 outline | 57% | 57.01%; core 295.38 x 147.69 um, die 304.02 x 152.01 um | own checks |
| scan chains | 16, within 5% | 16 chains of 1,070 to 1,071 flops, flushed in simulation | own checks |
| pass-through | exactly 3 flop stages | 3 on all 576 bits | own checks |
| clock gating throughout | every ungated register listed with its reason | 75.7% of registers behind a gate, 84.2% without the pass-through, 148 ungated without a design reason | own checks, layout of d7af5fa (runs/own_checks.rst) |
| hand-off models against the netlist | each port group within 5 ps or 2% of the period | 14.4 ps on `clk` ports, 25.0 ps on `reg_` (80 ps allowed), abstract equal to the DEF | own checks on the d7af5fa layout (Hand-off views) |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | whole sign-off |
| line and branch coverage | at least 90% | 99.3% lines, 99.0% branches | whole sign-off |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | whole sign-off (runs/mutants.rst) |

Closed: function, latency and rate, walker count, coverage and mutants,
timing in both modes at every corner, clocks, electrical, routing, DRC, LVS,
scan chains and the pass-through. Open: static IR drop. The north band's M5
straps have no M7 connection where the M6 straps stop under the pass-through
bus, so the band's current runs down M5 to the macro row (runs/signoff.rst).
Hold at FF has only 0.1 ps of margin.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models holds the macro simulation models |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the generator of tests/cases |
| murphi/ | Murphi models of the splice protocol and the walker pipeline |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing and GDS scripts with their settings |
| checks/ | the project's own checks: scan shift, four-state reset, pass-through, chains, SLVT share, utilization, clock gating |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes, and the macro map and pin table generated from the layout |
| runs/ | the run table (runs/runs.csv) and a record of each run that decided something |
| views/ | the committed hand-off LEF and Liberty models, and the manifest of the other views |

## Building and testing

The project needs the `signoff` command (its sign-off), Verilator, OpenROAD,
KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst. `build/`
may be a link to a cache folder.

The test command is `make ci` (what `.ci/run` calls).

| command | result |
|---|---|
| `make ci` | model tests, case check, sign-off of lock, design, bench and goals, mutants, the flow through detailed routing, the floorplan check, early sign-off on the placed design, the routed-design gate, equivalence of the placed and final netlists, the clock report and the own checks |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout through GDS |
| `make checks`, `make check-clocks` | the own checks and the clock report on the newest layout |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make doc-tables`, `make update-doc-tables` | the macro map and the pin table of the integration notes from the final DEF, into build/doc and then into doc/ (`LAYOUT_COMMIT` names the commit that built the layout) |
| `make views` | the hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC and their manifest |
| `make views-save`, `make views-check` | copy the LEF, Liberty and manifest to views/; build the views again and compare the committed ones |
| `make check-abstract`, `make check-model-timing` | the abstract against the DEF; port slack through the models against the netlist at SS and FF |
| `make check-views-bad` | each view check on spoiled inputs, which must fail |
| `make pictures` | pictures of the routed cells by unit, the global route congestion and the static drop of each rail, in build/pictures (the record Layout pictures shows those of d7af5fa) |
| `make signoff` | the layout to GDS and the hand-off views, the whole sign-off run, then the routed-design gate, clock report and own checks |
