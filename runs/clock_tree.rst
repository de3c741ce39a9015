Clock tree
==========

We built the clock trees on the placed 48-walker design, hung the SRAM pairs
back on the core tree, and repaired setup and hold at the SS and FF corners in
one session. Clock wires are estimated on M5, the tree uses BUFx12f, BUFx8 and
BUFx4, and the SDC is read again with the tree built before repair. We chose
the stage's settings over four runs of it, each under a minute at 8 threads.

Macro leaf buffers
------------------

We take the 24 macro clock pins off ``clk`` before the tree is built. Each
macro is paired with the macro whose clock pin is nearest, which gives the two
sub-banks of each bank and the four facing head pairs, and each pair gets its
own buffer driven from the input of the nearest leaf buffer of the core tree.

In the first run that leaf was any buffer with a non-buffer load. Clock gates
sit high in the tree, so head macros 2 and 3 landed on a node that reaches a
gate 140 ps before the flops, and the macro latencies spread from 129 to
337 ps against 262 to 311 ps at the flops. The bank 2 buffer was also pushed
43 um out of its fenced channel by legalisation, which left 71 ps of wire at
the macro pin and 46 ps of hold to fix on every write data input. We now take
only buffers that drive flops outside any clock gate, and a macro buffer whose
place lies in a fence joins that fence's group.

Clock slew
----------

The next run met timing but failed our own clock report::

    clk       clock slew at typical   67.3 ps, limit  60.0 ps  FAIL g_bank[3].u_bank_arbiter.macro_wdata[57]$_DFF_P_/CLK

That flop stood at (64, 125) while its leaf buffer stood at (104, 72). Setup
repair after the tree moves cells along late paths, and the tree builder had
clustered the seven flops behind that clock gate over 95 um. We now lock
registers, clock gates and tree buffers through repair, unlock them after
legalisation, and bound a sink cluster to 40 um with a 50 ps slew aim. We
changed the macro leaf buffer from BUFx6f to BUFx12f, because the worst pin was
then a macro clock pin at exactly 60.0 ps.

Hold
----

Hold repair adds about 11,300 buffers in this stage and about 5,100 more
after global routing. Before repair 2,474 ends missed hold at FF, 1,425 of
them scan inputs. The chains are stitched by location after placement, so a
chain often passes from a flop behind one clock gate to a flop behind another
whose clock comes 20 to 40 ps later, and a direct QN to SI wire has no delay to
cover that. The worst miss was the first flop of chain 5 (-76 ps at SS), whose
``scan_in`` budget counts from the mean arrival while the flop is clocked
58 ps after it. A tighter skew limit (20 ps) changed nothing, since the tree
skew stayed at 47 ps, and a 5 ps hold margin saved only 1,200 buffers, so we
kept the margin at 10 ps. Ordering each chain by clock gate after the tree
would remove most of these buffers, and we have not done it yet.

Results
-------

Figures from ``make check-clocks`` on the final tree stage (after the macro
gap of the routing record), with placement parasitics:

=========  =======  =========  ========  ===============  ===========
clock      corner   mean (ps)  skew      worst port reg   bar
=========  =======  =========  ========  ===============  ===========
clk        SS       292.4      38.7 ps   20.3 ps          44.4 ps
clk        TT       217.2      36.6 ps   19.5 ps          44.4 ps
clk        FF       175.7      37.2 ps   18.8 ps          44.4 ps
mgmt_clk   SS       121.6      2.4 ps    0.9 ps           200 ps
=========  =======  =========  ========  ===============  ===========

The worst clock slew at TT is 38.4 ps (a macro clock pin), against 60 ps.
After repair the stage reports +15.4 ps setup at SS and +10.0 ps hold at FF.

=====================  ==============  ==============
item                   first run       final settings
=====================  ==============  ==============
macro clock latency    129 to 337 ps   with the flops
worst clock slew (TT)  67.3 ps         38.4 ps
hold buffers           10,623          11,286
setup at SS            +25.9 ps        +15.4 ps
=====================  ==============  ==============

We saw the clock report fail on a bad input: with a port bar of 1 ps and a slew
limit of 1 ps it listed seven failing checks and stopped make.


Release 1.1
-----------

Release 1.1 plans the skew of the macros and of the registers that capture
input ports after the tree is built (specification, section Clock trees, and
Hold repair, section Release 1.1). The tree stage then repairs setup only. The
clock report now also runs on the final database with its extracted
parasitics, and gives each macro's clock beside its registers. The figures
below are from that report on the layout of commit 79901a3 (``make
check-clocks CLOCK_REPORT_DB=.../final.odb CLOCK_REPORT_SPEF=.../final.spef``).
The 1.0 table above was read at the tree stage on placement wires, so the two
are not alike.

=========  =======  =========  ========  ===============  ===========
clock      corner   mean (ps)  skew      worst port reg   bar
=========  =======  =========  ========  ===============  ===========
clk        SS       293.4      60.2 ps   29.7 ps          44.4 ps
clk        TT       217.6      43.9 ps   20.6 ps          44.4 ps
clk        FF       175.2      36.7 ps   16.8 ps          44.4 ps
mgmt_clk   SS       276.0      5.9 ps    4.0 ps           200 ps
=========  =======  =========  ========  ===============  ===========

The skew is wider than in 1.0 on purpose: the macro pairs are clocked 22 to
57 ps (SS) ahead of their write registers, and the pass-through's first stage
and the intake's capture registers up to 30 ps ahead of the mean. The worst
clock slew at TT is 37.6 ps (a macro clock pin), against 60 ps. The first cut
of the planned skew moved one ``rep_credit`` leaf a whole tree level, and the
report failed it at 68.4 ps from the mean at SS, so every move now stops at a
floor of 30 ps ahead of the mean for port registers and 60 ps ahead of its
registers for a macro.
