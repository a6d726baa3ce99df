.. ============================================================================
.. handoff_views.rst : release views of both levels and the top's model
.. ============================================================================

==============================
Hand-off views of both levels
==============================

The chip's top level takes the aggregator top as one block. ``make
handoff`` (``tools/handoff.mk``) writes its views and those of the decoder
lane from the signed-off final databases into ``build/handoff/``, with a
manifest, and ``make handoff-compare`` times the top's Liberty model
against flat timing of the routed top. The three targets ran one after
another at commit 2427a65, release 1.0, in a clean clone of
that commit, on four jobs of one thread each. They read the default
source, ``build/dcmp_*/pnr`` of that clone, as built by ``make signoff`` at
2427a65 (the release run). That build is the layout of 36ec9ba, built
again at 2427a65. The hand-off started once the release run had passed
``top-build``, so the top's own sign-off run of the same build was still
running beside it. That run passed later (``SIGNOFF PASS dcmp_top: 30
passed``), as did every other step of the release run (``10 passed, 0
failed``), and every file that the hand-off read had the same content
when the release run ended. The manifest records the checkout at 2427a65
with no uncommitted change, and these stage signatures (SHA-256
prefixes): lane ``final.sig`` 6158e039ae1f, lane ``views.sig``
dc30b6c058d3, top ``final.sig`` 5beea0832c47.

An earlier run at bc32b30 read a copy of the signed-off results of the
layout of 1bbdca1. Its figures are not repeated here.

1 Views
=======

Each level's folder holds the files in the following table. Corner names
are the flow's: slow is SS, typical TT and fast FF.

=========================  ============================================
File                       Made by
=========================  ============================================
``LEVEL.gds``              copy of the signed-off ``final.gds``
``LEVEL.lef``              the lane's own abstract, copied, and the
                           top's, written from ``final.odb`` with every
                           used layer (M1 to M9) blocked over the block
``LEVEL_CORNER.lib``       the lane views that the top was signed off
                           with, copied, and the top's model, written
                           from ``final.odb`` and ``final.spef`` with
                           the lanes by their Liberty, one corner a
                           session
``LEVEL.v``                copy of ``final.v``
``LEVEL_CORNER.spef``      copy of ``final.spef`` for each corner
``LEVEL_MODE_CORNER.sdc``  constraints of func or shift resolved at the
                           corner and checked alone
=========================  ============================================

The kit has a single set of extraction rules (``rcx_patterns.rules``, one
density model), so the three SPEF files of a level are one extraction
under three names. That extraction is the layout tool's own
(``final.spef``). Sign-off extracts each level again and times on its own
extraction, which the hand-off does not carry (section 2). The banks and
the lanes' register files are empty cells in the GDS, since the kit has no
layout for them.

The times of the three targets are listed in the following table. The
top's sign-off run used six threads on the same machine at the time.

====================  ========  ===============================================
Target                Time, s   Result
====================  ========  ===============================================
``handoff``           103.4     30 files and the manifest, 12 constraint
                                checks passed
``handoff-compare``   24.8      8 sessions, 690 ports compared in each
``handoff-bad``       13.1      the check failed on both bad inputs
====================  ========  ===============================================

Together they took 2 min 21 s. The top's Liberty sessions took 22.5 to
25.0 s each, the SDC sessions 4.6 to 14.0 s, the comparison's flat sessions
17.6 to 19.6 s and its model sessions about 1 s. Make printed a warning
for line 240 of ``tools/handoff.mk`` (``mixed implicit and normal rules:
deprecated syntax``) at each call of the top's make, and went on.

2 Constraints
=============

The SDC files count port budgets from the mean clock arrival at the
registers: after the tree, ``at_mean_arrival`` gives each delay a
``-reference_pin`` on the register nearest the mean. The hand-off session
reads the SDC as sign-off does (``SIGNOFF_MODE``, the mode's
``SCAN_EN_CASE``, ``clock_tree_built`` set) on the final database and its
extraction at one corner, writes it with ``write_sdc``, and replaces each
reference pin by its propagated arrival at that corner: the late arrival
for input ``-max`` and output ``-min``, the early one for input ``-min``
and output ``-max``, as the timer uses them. A second session reads the
written file alone and compares the setup and hold slack of every port.

With the common-path credit off, every port agreed to 0.001 ps at all 12
mode and corner pairs (772 slacks of 387 lane ports, 1,388 of 740 top
ports). With the credit on, the signed-off reading also credits the clock
path that the reference register shares with each port's own register,
which a number cannot carry, so the stand-alone files are more
pessimistic at some ports. The largest loss and the worst port slacks of
the stand-alone files in the func mode are listed in the following table,
in ps.

=========  ======  =========================  ==========================  ===========  ==========
Level      Corner  Largest credit lost,       Largest credit lost,        Worst setup  Worst hold
                   setup                      hold
=========  ======  =========================  ==========================  ===========  ==========
dcmp_lane  SS      9.69 (``lout_data[18]``)   9.69 (``scan_out[1]``)      9.46         33.32
dcmp_lane  TT      12.75 (``scan_out[9]``)    12.75 (``scan_out[9]``)     201.20       19.43
dcmp_lane  FF      9.99 (``scan_out[9]``)     9.99 (``scan_out[9]``)      251.41       12.75
dcmp_top   SS      32.99 (``scan_out[58]``)   38.17 (``ahb_hrdata[0]``)   18.10        20.19
dcmp_top   TT      27.09 (``scan_out[58]``)   31.64 (``ahb_hrdata[12]``)  171.57       12.55
dcmp_top   FF      21.39 (``scan_out[58]``)   25.45 (``ahb_hrdata[9]``)   192.37       8.16
=========  ======  =========================  ==========================  ===========  ==========

In ``shift`` the credit lost and the worst hold are the same, and the
worst setup is over 3.7 ns. The worst slacks are taken over every port,
the clock ports included. A clock port's slack is that of the worst
register path inside the level, which the port delays do not touch, so the
worst hold at every corner and the worst setup at SS are internal paths.
At SS the worst setup at a data port is 101.68 ps (``scan_out[2]``) in the
lane and 66.29 ps (``scan_out[56]``) in the top, as the written session
gives it with the credit off, which is what the stand-alone file gives at
a port path. At TT and FF the worst setup is a port path. The lane's
(``lout_data[19]`` at TT, ``rbus_credit`` at FF) lost 6.46 and 4.73 ps of
credit, and the top's (``rst_flash_n``) lost none.

The check also fails a file that holds a tool path, a variable,
``source`` or a sign-off procedure. ``make handoff-bad`` feeds it two
copies of the lane's func file at SS, one with the first input ``-max``
delay raised by 5 ps and one that sources the sign-off procedures, and it
failed on each as it must::

    FAIL max lout_credit: slack 177.7025 signed off, 172.7024 stand-alone
    FAIL line 1189 of the file holds 'source'

OpenSTA (``sta``) also read the func SS files alone, with the hand-off's
netlists, and the top flat with the lane's SPEF at each lane. Its worst
slacks are listed in the following table, in ps, on the handed-off SPEF
and on sign-off's own extraction of the same layouts.

=========  ==================  ===========  ==========
Level      SPEF                Worst setup  Worst hold
=========  ==================  ===========  ==========
dcmp_lane  handed off          9.93         33.32
dcmp_lane  sign-off's          22.69        32.94
dcmp_top   handed off          9.93         20.18
dcmp_top   sign-off's          22.69        20.15
=========  ==================  ===========  ==========

The worst setup path of the flat top lies inside a lane, at
``u_lane1/u_check.crc[31]`` on sign-off's extraction, and its slack is the
lane's own. On that extraction the lane's files give the lane's sign-off
slacks at SS (+22.7 ps setup, +32.9 ps hold). The handed-off SPEF takes
12.8 ps more from that path, so a reader who times the block on its SPEF
sees less setup slack than sign-off did.

3 Top's model against flat timing
=================================

Each figure is taken from the worst setup path of a port. Input setup is
the time before the capturing clock edge at the clock port by which the
input must arrive, and output delay the latest arrival after the
launching edge. Where the worst path runs from port to port, its delay is
given instead. The flat session reads both levels' netlists, the top's
SPEF and the lane's SPEF at each lane with ``read_spef -path``. The model
session reads the top's Liberty model in a wrapper of one instance, with
the SDC's derates on that instance. Both read the same stand-alone SDC,
with clock uncertainty set to 0. Every port of the top was timed this way
in both modes at SS and FF. The sampled ports of each interface in the
func mode are listed in the following table, in ps. The shift figures
agree with them to 0.01 ps.

==============  ============  ========  =======  ==========  ========  =======  ==========
Port            Figure        Model SS  Flat SS  Difference  Model FF  Flat FF  Difference
==============  ============  ========  =======  ==========  ========  =======  ==========
fin_tvalid      input setup   261.12    261.10   +0.02       102.07    102.20   -0.13
fin_tdata[0]    input setup   14.73     14.67    +0.06       -29.72    -29.62   -0.10
fin_tdata[127]  input setup   108.27    108.64   -0.37       19.76     20.08    -0.32
fin_tlast       input setup   93.31     93.27    +0.04       15.18     15.28    -0.10
fin_tready      port to port  105.45    105.79   -0.34       66.34     66.47    -0.13
cmd_valid       input setup   -2.74     -2.07    -0.67       -15.94    -15.28   -0.66
cmd_data[0]     input setup   -47.14    -46.73   -0.41       -41.73    -41.36   -0.37
cmd_data[63]    -             no path   no path  -           no path   no path  -
cmd_ready       output delay  774.81    774.52   +0.29       434.88    434.69   +0.19
hst_tready      input setup   -21.88    -23.01   +1.13       -20.41    -20.23   -0.18
hst_tvalid      output delay  750.31    749.84   +0.47       449.31    448.72   +0.59
hst_tdata[0]    output delay  619.97    619.39   +0.58       341.32    341.01   +0.31
hst_tdata[255]  output delay  695.73    695.09   +0.64       387.98    387.62   +0.36
hst_tlast       output delay  718.82    718.24   +0.58       400.16    399.88   +0.28
ahb_hsel        input setup   -39.68    -39.48   -0.20       -63.92    -63.67   -0.25
ahb_haddr[0]    input setup   -60.00    -59.72   -0.28       -76.27    -75.97   -0.30
ahb_hwdata[31]  input setup   -96.93    -96.62   -0.31       -92.26    -91.90   -0.36
ahb_hreadyout   -             no path   no path  -           no path   no path  -
ahb_hrdata[0]   output delay  999.66    999.28   +0.38       530.79    530.57   +0.22
scan_en         -             no path   no path  -           no path   no path  -
scan_in[0]      input setup   -37.36    -37.10   -0.26       -66.42    -66.23   -0.19
scan_in[48]     input setup   236.70    236.74   -0.04       64.20     64.26    -0.06
scan_in[50]     input setup   351.81    352.64   -0.83       225.90    226.46   -0.56
scan_in[60]     input setup   101.93    103.47   -1.54       59.01     59.77    -0.76
scan_out[0]     output delay  873.88    873.11   +0.77       493.72    493.19   +0.53
scan_out[48]    output delay  953.99    953.75   +0.24       510.57    510.19   +0.38
scan_out[50]    output delay  701.54    700.98   +0.56       435.57    435.01   +0.56
scan_out[60]    output delay  798.69    798.41   +0.28       477.49    477.14   +0.35
==============  ============  ========  =======  ==========  ========  =======  ==========

``fin_tready`` is reached from ``rst_flash_n`` through gates alone, and
``scan_en`` is held by the mode's case analysis. ``cmd_data[63]`` and
``ahb_hreadyout`` have no timed path in either view.

In each of the four sessions 690 of the 737 ports were timed in both views
by the same kind of path, and every difference lay between -1.54 ps
(``scan_in[60]``, SS) and +1.79 ps (``scan_out[32]``, SS). ``rst_core_n``
ends on a crossing bound in both views, and 46 ports have no timed path in
either (42 bits of ``cmd_data``, ``ahb_htrans[0]``, ``ahb_hreadyout``,
``ahb_hresp`` and ``scan_en``). The worst difference of each interface
over every port, both modes and both corners is listed in the following
table, in ps. Every one of them was at SS in the func mode.

=========  ============  ==========  ===================
Interface  Figure        Difference  Port
=========  ============  ==========  ===================
fin        input setup   -0.79       ``fin_tdata[14]``
fin        port to port  -0.34       ``fin_tready``
cmd        input setup   -0.80       ``cmd_data[5]``
cmd        output delay  +0.29       ``cmd_ready``
hst        input setup   +1.13       ``hst_tready``
hst        output delay  +1.03       ``hst_tdata[90]``
ahb        input setup   -0.40       ``ahb_hwdata[15]``
ahb        output delay  +0.42       ``ahb_hrdata[7]``
scan       input setup   -1.54       ``scan_in[60]``
scan       output delay  +1.79       ``scan_out[32]``
rst        input setup   -0.29       ``rst_fab_n``
rst        port to port  -0.34       ``rst_flash_n``
=========  ============  ==========  ===================

A negative input setup or port-to-port difference is optimistic, since the
model then asks less of the chip than flat timing does. The model is
optimistic by at most 1.54 ps on an input and 0.34 ps on a port-to-port
path, and pessimistic by 0.18 to 1.79 ps on every output. The flat session
drops the coupling capacitance on the lanes' port nodes (``read_spef
-path``), worth a few tenths of a ps at a lane port. The rest of the
differences was not traced.

In the earlier run at bc32b30, a model read without the SDC's derates gave
output delays up to 45 ps short of flat timing, because its delay arcs
carry no derate while its setup arcs do. The derates are therefore applied
to the model's instance, as the top applies them to its lanes.

4 Estimates
===========

The banks (``fakeram7_256x256``) and the register files
(``fakeregfile_128x64``) have a typical timing view only, derated by 10% at
every corner. Their register stages were traced from every port on all
paths, with ``scan_en`` free as in the models: none of the lane's 386
ports and none of the top's 737 reaches a bank, and the 97 top ports that
reach a lane (``scan_en``, ``scan_in`` and ``scan_out`` 0 to 47) continue
on lane ports that reach none. No figure of section 3 rests on the banks'
model.

Each model's minimum period is set by the worst register path inside its
level. The following table lists the top's clk_core path, in ps, at each
corner.

======  ========  ==============  ======================
Corner  Slack     Minimum period  Bank on the path
======  ========  ==============  ======================
SS      18.10     981.90          none
TT      286.67    713.39          ``fakeram7_256x256``
FF      379.09    620.94          ``fakeram7_256x256``
======  ========  ==============  ======================

The minimum period of clk_core in the top's TT and FF views therefore
rests on a bank and is an estimate. Every other minimum period of both
levels is set by a path that meets no bank. The clock pins' pulse-width
limits were not traced to the sink that sets them.

5 Not checked
=============

* The views carry the layout tool's extraction, not sign-off's. Only the
  worst slacks at SS were compared on the two (section 2). The top's
  model and the reference arrivals in the SDC files come from the same
  extraction.
* Hold arcs of the model, and the TT corner, were not compared with flat
  timing.
* The abstract blocks every layer that the top uses over its whole area,
  as the lane's does. No chip-level route over the block was tried.
* The warning of ``tools/handoff.mk`` (section 1) was not cleared.
