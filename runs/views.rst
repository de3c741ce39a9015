Hand-off views
==============

We first wrote the hand-off views from the last complete layout, the one built
by the flow of commit d7af5fa, and checked them against that layout with the
scripts of commit ed84f88. At commit 3143150, whose changes touch only the
headers and comments, we ran every check below again and got the same figures.
The times given are those of the first runs. The layout was a copy outside the
work tree, so we gave every command below ``LAYOUT_DIR`` for the copy,
``LAYOUT_COMMIT=d7af5fa``, ``LAYOUT_AS_IS=1`` and ``PNR_THREADS=4``. The copy
has no synthesized netlist beside it and the thread count is part of the stage
hashes, so without ``LAYOUT_AS_IS`` make would have run synthesis and every
layout stage again.

Views
-----

``make views`` (56 s) wrote the abstract and one Liberty model per corner,
each in a layout tool session of its own, and copied the rest from the final
stage. The LEF and Liberty files start with a line naming the target and the
layout's commit, and ``make views-save`` copied them and the manifest to
``views/``.

=============================  =========  ========================================
file                           size       contents
=============================  =========  ========================================
``grayling_mgt.lef``           248 kB     abstract: 1,628 pins, 304.02 x 152.01 um
``grayling_mgt_slow.lib``      4.4 MB     model at SS, 0.63 V, 100 C
``grayling_mgt_typical.lib``   4.4 MB     model at TT, 0.70 V, 25 C
``grayling_mgt_fast.lib``      4.4 MB     model at FF, 0.77 V, 0 C
``grayling_mgt.gds``           182.5 MB   in the manifest only
``grayling_mgt.def``           155.8 MB   in the manifest only
``grayling_mgt.spef``          213.5 MB   in the manifest only
``grayling_mgt.v``             20.3 MB    in the manifest only
``grayling_mgt_func.sdc``      5.2 kB     functional SDC, in the manifest only
``grayling_mgt_shift.sdc``     1.8 kB     shift SDC, in the manifest only
=============================  =========  ========================================

``make views-check`` (58 s) wrote every view again and found the LEF, the
three models and the manifest equal to the committed ones, line for line
below the header. The tool's output is therefore repeatable on one layout.
Sign-off compares the same files under ``[[rebuilt]]`` in a whole run, which
we had not started then. ``signoff validate`` accepts the configuration.

Abstract
--------

``make check-abstract`` (2 s) passed. The LEF's SIZE equals the DEF's die,
and its 1,628 pins equal the DEF's ports in name, direction, layer,
rectangles and edge: 178 north, 296 south, 576 west, 576 east, and the VDD
and VSS straps on M9 inside the outline.

Timing through the models
-------------------------

``make check-model-timing`` (24 s) times every port of the block twice at SS
and at FF, each in a session of its own. The routed netlist is read with its
SPEF. The model is read as the only cell of a wrapper netlist, with the
abstract for the layout tool's database. Both read the functional SDC,
driving cells, derates and exceptions included.

The SDC's budgets count from the clock arrival at a reference register near
the mean arrival. A model has no registers, so in the wrapper each port delay
is moved by that register's arrival in the netlist. An input counts from the
late arrival for setup and from the early one for hold, and an output the
other way round, as the timer does with a reference pin.

======  ==========  ===========================================  =========  =========
corner  clock       reference register                           early ps   late ps
======  ==========  ===========================================  =========  =========
SS      clk         ``u_splice_engine.head_group[4]``            250.5      290.1
SS      mgmt_clk    ``u_reg_port.arg0[22]``                      259.4      296.7
FF      clk         ``u_reg_port.ack_toggle``                    148.3      171.1
FF      mgmt_clk    ``u_reg_port.reg_rdata[15]``                 151.8      172.6
======  ==========  ===========================================  =========  =========

The check passes when the worst slack of each port group agrees within 5 ps
or 2% of the port clock's period, whichever is more. That is 17.8 ps on
``clk`` and 80 ps on ``mgmt_clk`` (the ``reg_`` group). Every group passed.

======  ======  =======  ==========  ==========  ==========  ================
corner  check   group    netlist ps  model ps    difference  worst port
======  ======  =======  ==========  ==========  ==========  ================
SS      setup   desc\_   122.3       124.0       +1.6        ``desc_valid``
SS      setup   rep\_    182.8       173.2       -9.6        ``rep_data[164]``
SS      setup   pt\_     212.4       198.0       -14.4       ``pt_out[572]``
SS      setup   reg\_    1965.1      1940.1      -25.0       ``reg_ack``
SS      setup   scan\_   372.9       363.1       -9.7        ``scan_out[7]``
SS      hold    desc\_   30.7        29.0        -1.8        ``desc_data[28]``
SS      hold    rep\_    37.4        35.4        -2.0        ``rep_credit[0]``
SS      hold    pt\_     40.1        38.1        -2.0        ``pt_in[1]``
SS      hold    reg\_    36.3        35.3        -1.0        ``reg_req``
SS      hold    scan\_   33.6        31.5        -2.1        ``scan_in[7]``
FF      setup   desc\_   294.5       296.2       +1.8        ``desc_valid``
FF      setup   rep\_    294.9       288.7       -6.2        ``rep_data[164]``
FF      setup   pt\_     339.1       324.8       -14.2       ``pt_out[219]``
FF      setup   reg\_    2066.5      2052.6      -14.0       ``reg_ack``
FF      setup   scan\_   483.4       477.0       -6.3        ``scan_out[1]``
FF      hold    desc\_   9.5         7.5         -2.0        ``desc_data[28]``
FF      hold    rep\_    13.5        11.4        -2.1        ``rep_credit[0]``
FF      hold    pt\_     10.8        8.6         -2.1        ``pt_in[1]``
FF      hold    reg\_    13.6        12.8        -0.8        ``reg_req``
FF      hold    scan\_   12.9        10.7        -2.2        ``scan_in[7]``
======  ======  =======  ==========  ==========  ==========  ================

The netlist and the model found the same worst port in every row. A negative
difference means that the model is pessimistic. Over all ports other than
clocks and resets, the model read input slack within 2.2 ps of the netlist at
both corners, and output slack 1.9 to 25.0 ps lower.

Arcs that differ by more
~~~~~~~~~~~~~~~~~~~~~~~~

Port by port, 247 slacks differ by more than the tolerance, none of them a
group's worst. The clock ports are left out, because their slack in the
netlist is that of the internal paths.

======  ======  ==============  =====  ================  ==========================
corner  check   ports           count  difference ps     cause
======  ======  ==============  =====  ================  ==========================
FF      setup   ``pt_out``      227    -18.4 to -24.9    reconvergence credit
FF      hold    ``pt_out``      4      -20.7             reconvergence credit
SS      setup   ``scan_out``    5      -21.6 to -21.8    reconvergence credit
FF      setup   ``scan_out``    2      -18.6             reconvergence credit
SS      hold    ``scan_out``    5      -17.8 to -17.9    reconvergence credit
SS      setup   ``rst_n``       1      +250.1            bound without latency
SS      setup   ``mgmt_rst_n``  1      +248.0            bound without latency
FF      setup   ``rst_n``       1      +148.0            bound without latency
FF      setup   ``mgmt_rst_n``  1      +145.7            bound without latency
======  ======  ==============  =====  ================  ==========================

Reconvergence credit. An output's required time counts from the reference
register, and where the launching register shares clock buffers with it the
netlist gets back the derate on the shared part. On ``pt_out[99]`` at FF that
is 22.6 ps, since both registers hang on the same leaf buffer. The model has
no clock tree inside, so it cannot give that credit and reads up to 25 ps
less slack. The ``reg_`` outputs lose up to 25.0 ps the same way, inside
their 80 ps tolerance. We ran the check once more with the credit turned off in
the netlist (``make check-model-timing VIEW_TIMING_CRPR=0
CHECK_VIEWS=build/checks/views_nocrpr``, 35 s). Every port other than the
resets then agreed within -2.7 to +1.9 ps at both corners, so the credit is
the whole difference. The model errs on the safe side here.

Bound without latency. Both reset pins are bounded by ``set_max_delay 888
-ignore_clock_latency``. In the netlist that bound counts neither the clock
arrival at the synchronisers nor the reference arrival of the ``desc_ready``
budget. The model's setup arcs and the moved budget contain that arrival, so
the model reads these bounds later by about the clock arrival, 250 ps at SS
and 148 ps at FF. The reset bounds must be timed on the netlist, not through
the model.

Derates on the model
~~~~~~~~~~~~~~~~~~~~

The model's clock-to-output arcs are written without the SDC's 5% derates,
while its setup and hold arcs hold the block's own. In a trial that set the
model's cell derates to 1.0, ``rep_data[164]`` read 12.9 ps more slack
through the model than in the netlist at SS, and the ``scan_`` and ``pt_``
groups 12.3 and 9.1 ps more. The check therefore applies the SDC unchanged,
and a chip must keep its late and early cell derates on the model too.

Shown to fail
-------------

``make check-views-bad`` (30 s) runs each check on spoiled copies and passes
only when every check fails with the expected message. It passed.

======================  ==============================================  ===========================================
check                   spoiled input                                   what it reported
======================  ==============================================  ===========================================
``check-abstract``      LEF height 1152.01 um                           ``SIZE 304.020 x 1152.010 um, the DEF's
                                                                        die 304.020 x 152.010 um``, and every
                                                                        north pin inside the outline
``check-abstract``      ``desc_valid`` renamed, ``clk`` on M4,          ``desc_valid: a DEF port with no LEF pin``,
                        ``rst_n`` moved to the south edge               ``clk: layer M4 in the LEF, M5 in the
                                                                        DEF``, ``rst_n: south edge in the LEF,
                                                                        north in the DEF``
``check-model-timing``  the FF model timed as the SS one                8 of the 10 SS groups (all but ``reg_``
                                                                        and ``scan_`` setup) apart by more than
                                                                        their tolerance, such as SS hold ``rep_``
                                                                        at -84.8 ps against 37.4 ps
``views-check``         its comparison alone, on a committed SS model   ``grayling_mgt_slow.lib: differs ... from
                        with ``nom_temperature`` 25 and a manifest      line 28``, ``manifest.tsv: differs ...
                        with a wrong size                               from line 3``
======================  ==============================================  ===========================================

``make views`` stops when the layout's commit is unknown, for example on a
copied layout without ``LAYOUT_COMMIT``.

Not done
--------

- The committed views name the d7af5fa layout. Once a new layout is built,
  ``make views views-save`` and a new commit are needed, and until then
  sign-off's ``rebuilt`` check and ``make views-check`` fail on it.
- No whole sign-off run has compared the committed views yet.
- The TT model and the shift mode are not timed against the netlist. The
  models are written for the functional mode only.
- The functional SDC sources the sign-off command's SDC procedures to find
  its reference registers. A chip that reads the handed-off SDC needs those
  procedures, or the budgets with the reference arrivals above written in.
- The reset bounds and the paths between the two clocks are not carried by
  the model (see above).


Final layout
------------

We wrote the views of the closed layout (commit 990292d's flow, extracted in
OpenROAD as in sign-off) with ``make views views-save`` and checked them with
``make check-abstract check-model-timing`` at commit 4b27111. The abstract
passed (1,628 pins, SIZE 304.020 x 152.010 um, every pin on its DEF edge and
layer), and every port group agreed within its tolerance. The budgets counted
from ``u_walker_pool.g_walker[12].u_walker.walked[8]`` at SS (258.7 ps early,
303.8 ps late) and ``u_splice_engine.g_slot[5].pointer[0]`` at FF (154.6 ps,
179.4 ps) for ``clk``, and from register port registers for ``mgmt_clk``.

======  =====  =========  ==========  ========  ==========  =================  ======
corner  check  group      netlist ps  model ps  difference  worst port         result
======  =====  =========  ==========  ========  ==========  =================  ======
SS      setup  ``desc_``  124.7       126.3     +1.6        ``desc_valid``     pass
SS      setup  ``rep_``   142.5       127.7     -14.8       ``rep_data[225]``  pass
SS      setup  ``pt_``    116.4       118.1     +1.7        ``pt_in[208]``     pass
SS      setup  ``reg_``   1935.2      1910.4    -24.8       ``reg_rdata[16]``  pass
SS      setup  ``scan_``  275.3       277.1     +1.7        ``scan_in[0]``     pass
SS      hold   ``desc_``  58.2        56.2      -2.0        ``desc_data[8]``   pass
SS      hold   ``rep_``   41.2        29.8      -11.4       ``rep_data[241]``  pass
SS      hold   ``pt_``    67.2        65.2      -2.0        ``pt_in[570]``     pass
SS      hold   ``reg_``   52.1        50.9      -1.2        ``reg_addr[5]``    pass
SS      hold   ``scan_``  47.4        46.2      -1.2        ``scan_in[15]``    pass
FF      setup  ``desc_``  297.7       299.4     +1.7        ``desc_valid``     pass
FF      setup  ``rep_``   271.0       265.3     -5.7        ``rep_data[225]``  pass
FF      setup  ``pt_``    292.1       293.8     +1.7        ``pt_in[208]``     pass
FF      setup  ``reg_``   2055.4      2041.3    -14.2       ``reg_rdata[16]``  pass
FF      setup  ``scan_``  438.0       439.7     +1.7        ``scan_in[0]``     pass
FF      hold   ``desc_``  25.1        23.1      -1.9        ``desc_data[44]``  pass
FF      hold   ``rep_``   17.4        15.4      -2.0        ``rep_credit[3]``  pass
FF      hold   ``pt_``    23.5        21.5      -2.0        ``pt_in[284]``     pass
FF      hold   ``reg_``   23.4        22.4      -1.0        ``reg_req``        pass
FF      hold   ``scan_``  20.2        19.2      -1.0        ``scan_in[15]``    pass
======  =====  =========  ==========  ========  ==========  =================  ======

Eleven ports differ by more than the tolerance, for the reasons given above:
the two reset inputs, whose bounds ignore clock latency (+147 to +258 ps), and
seven scan outputs, where only the netlist credits the clock buffers that the
launching and the reference register share (-18.3 to -22.3 ps).


Release 1.1
-----------

We wrote the views of the 1.1 layout (the flow of commit 6bb2b8f, views named
79901a3) with ``make views views-save LAYOUT_AS_IS=1`` from the build folder
of that layout, and checked them with ``make check-abstract
check-model-timing`` on the same folder. The release run then rebuilt all
five views from a clean clone and found them equal (check ``rebuilt``). The
abstract passed (1,628 pins, SIZE 304.020 x 152.010 um), and every port group
agreed within its tolerance.

======  =====  =========  ==========  ========  ==========  =================  ======
corner  check  group      netlist ps  model ps  difference  worst port         result
======  =====  =========  ==========  ========  ==========  =================  ======
SS      setup  ``desc_``  105.9       107.4     +1.5        ``desc_valid``     pass
SS      setup  ``rep_``   142.5       133.9     -8.5        ``rep_data[195]``  pass
SS      setup  ``pt_``    176.0       161.4     -14.5       ``pt_out[42]``     pass
SS      setup  ``reg_``   1896.3      1871.9    -24.4       ``reg_rdata[11]``  pass
SS      setup  ``scan_``  348.4       344.6     -3.8        ``scan_in[10]``    pass
SS      hold   ``desc_``  31.3        29.5      -1.8        ``desc_data[9]``   pass
SS      hold   ``rep_``   43.5        38.3      -5.2        ``rep_data[145]``  pass
SS      hold   ``pt_``    32.2        30.3      -1.9        ``pt_in[259]``     pass
SS      hold   ``reg_``   39.9        38.8      -1.0        ``reg_req``        pass
SS      hold   ``scan_``  36.6        34.7      -2.0        ``scan_in[12]``    pass
FF      setup  ``desc_``  272.9       274.5     +1.6        ``desc_valid``     pass
FF      setup  ``rep_``   283.5       274.2     -9.2        ``rep_data[195]``  pass
FF      setup  ``pt_``    311.9       306.2     -5.7        ``pt_out[567]``    pass
FF      setup  ``reg_``   2038.2      2024.4    -13.8       ``reg_rdata[11]``  pass
FF      setup  ``scan_``  467.8       465.6     -2.3        ``scan_in[10]``    pass
FF      hold   ``desc_``  16.0        14.2      -1.9        ``desc_data[37]``  pass
FF      hold   ``rep_``   19.2        17.3      -1.9        ``rep_credit[2]``  pass
FF      hold   ``pt_``    8.0         6.0       -1.9        ``pt_in[141]``     pass
FF      hold   ``reg_``   14.0        13.2      -0.7        ``reg_wdata[8]``   pass
FF      hold   ``scan_``  13.6        11.6      -2.0        ``scan_in[2]``     pass
======  =====  =========  ==========  ========  ==========  =================  ======

80 single ports differ by more than the tolerance: the two reset inputs at
both corners, whose bounds ignore clock latency (+145 to +269 ps), and 76
``rep_data`` outputs at SS, which read 18 to 21 ps lower through the model.
With ``VIEW_TIMING_CRPR=0`` the netlist timing gives up its reconvergence
credit, and only the four reset rows remain, so the ``rep_data`` difference
is that credit, which the model cannot carry. In 1.0 it showed on seven scan
outputs only; we did not trace why it grew on the lane outputs of this
layout. The model is the pessimistic side, so a chip timed with it is safe at
these ports.
