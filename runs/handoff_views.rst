.. ============================================================================
.. handoff_views.rst : release views of both levels and the top's model
.. ============================================================================

==============================
Hand-off views of both levels
==============================

The chip's top level takes the aggregator top as one block. ``make
handoff`` (``tools/handoff.mk``) writes its views and those of the decoder
lane from the signed-off final databases into ``build/handoff/``, with a
manifest. ``make handoff-compare`` times the top's Liberty model against
flat timing of the routed top, and ``make handoff-bad`` shows that the
constraint check fails on three bad inputs. This is the record of release
1.0.1 (commit c17858c), which hands off sign-off's extraction and
constraints resolved by sign-off's timer in place of the layout tool's.
Commit c17858c differs from 8a3bf22 only in the CI targets of the
Makefile, so its hand-off is that of 8a3bf22.

Every figure below comes from the hand-off run at c17858c in a clean clone
(release 1.0.1), unless it names another run. In that clone, whose
``build/`` was empty at the start, ``make signoff
SIGNOFF_RUN_ARGS=--release`` passed all ten steps in 2 h 37 min 44 s
(``SIGNOFF PASS dcmp_lane: 29 passed``, ``SIGNOFF PASS dcmp_top: 30
passed``). ``make handoff``, ``handoff-compare`` and ``handoff-bad`` then
ran one after another on four jobs of one thread each, with other runs on
the machine. They read the default source, ``build/dcmp_*/pnr`` of that
clone, and that sign-off run for the constraints and timing facts. The
build is the layout of 36ec9ba, built again, with the same final stage
signatures as the release 1.0 views. The manifest records the checkout at
c17858c with no uncommitted change, and these stage signatures (SHA-256
prefixes): lane ``final.sig`` 6158e039ae1f, lane ``views.sig``
dc30b6c058d3, lane ``rcx/rcx.sig`` 7fa06315a534, lane ``rcx/views.sig``
371137907452, top ``final.sig`` 5beea0832c47, top ``rcx/rcx.sig``
1701869e7c0b.

The same targets had run earlier on the build of the main checkout, just
before commit 8a3bf22, with the hand-off scripts of that commit. Its
``rcx`` signatures differ from those above because they record the build
folder's path. Its views are equal to the release run's, except that the
GDS files differ in their library and structure dates and the SPEF files in
their ``*DATE`` line, and its port readings, model figures and sign-off
timing facts are equal to the release run's byte for byte. Every figure of
this record is therefore the same in both runs. Only the times differ
(section 1).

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
``LEVEL_CORNER.lib``       the lane views written on stage 8's
                           extraction, which the top's sign-off reads,
                           copied, and the top's model, written from
                           ``final.odb`` and stage 8's SPEF with the
                           lanes by those views, one corner a session
``LEVEL.v``                copy of ``final.v``
``LEVEL_CORNER.spef``      copy of stage 8's SPEF of the corner
                           (``rcx/final_CORNER.spef``)
``LEVEL_MODE_CORNER.sdc``  constraints of func or shift resolved at the
                           corner in OpenSTA and checked alone
=========================  ============================================

Stage 8 (``lane-rcx``, ``top-rcx``) extracts the final DEF with OpenROAD,
as sign-off does, and its SPEF equals that of sign-off's run line for line
below the header. The kit has a single set of extraction rules, so the
three SPEF files of a level hold the same parasitics under three names.
The top's own layout stages still read the lane views of stage 7, written
on the layout tool's extraction, so that the top's database is unchanged.
The banks and the lanes' register files are empty cells in the GDS, since
the kit has no layout for them.

The times of the three targets are listed in the following table.

====================  ========  ===============================================
Target                Time, s   Result
====================  ========  ===============================================
``handoff``           1064      30 files and the manifest, 12 constraint
                                checks passed
``handoff-compare``   30        8 sessions, 690 ports compared in each,
                                every figure within 2 ps
``handoff-bad``       191       the check failed on all three bad inputs
====================  ========  ===============================================

Together they took 21 min 25 s. Each constraint file takes three OpenSTA
sessions (resolution, sign-off's reading and the stand-alone reading),
which took 72 to 77 s, 62 to 68 s and 68 to 82 s in the lane and 106 to
126 s, 83 to 97 s and 82 to 124 s in the top. The top's Liberty sessions
took 25.2 to 26.4 s each, the comparison's flat sessions 18.1 to 22.6 s
and its model sessions about 1 s. Make printed no warning. In the main
checkout's run ``make handoff`` took 322.3 s, because the lane's files were
already up to date and only the top's were written, and
``handoff-compare`` took 20.3 s.

2 Changes from release 1.0
==========================

Release 1.0 (2427a65) handed off the layout tool's own extraction
(``final.spef``) and wrote on it the lane's Liberty views, the top's model
and the reference arrivals of the constraints. Its constraint check
compared each stand-alone file with the layout tool's own reading of the
same database, so it could not see that sign-off times on another
extraction. Sign-off extracts with OpenROAD on the same rules, and on the
lane's final DEF the two extractions hold 28.69 pF and 26.10 pF of net
capacitance (*Tools*, section 4). Release 1.0.1 hands off stage 8's
extraction, equal to sign-off's, and writes the lane's views and the top's
model on it.

The constraints count port delays from the clock pin of the register
nearest the clock's mean arrival. Each file is now resolved in OpenSTA,
sign-off's timer, with the reference pin that sign-off's run recorded in
its timing facts. The pin's propagated arrival is taken late for every
``-max`` delay and early for every ``-min`` delay, as OpenSTA uses it. The
layout tool's timer takes the arrival early for an output's ``-max`` delay
and late for its ``-min`` delay, so a file resolved there reads 18 ps off
at the lane's outputs at FF, where the resolution session gave these
arrivals::

    note reference clk_core u_line_fifo.g_entry[4].stored_data[112]$_DFF_P_/CLK: early 95.082, late 113.834, recorded by sign-off 104.458

The check reads each stand-alone file in an OpenSTA session with the
handed-off netlist, SPEF and SDC and the kit's and the macros' views
alone, and compares it with a reading of sign-off's own netlist and
extraction under the constraints as sign-off read them (section 3). Both
sessions read a run-time copy of the kit's sequential views with the
``when`` condition on the clock gates' clock arc removed, as sign-off's
timer does. Without that copy OpenSTA passes no edge through a clock gate
whose SE is held at 1, and every gated register is unclocked in shift. A
session on the kit's views as shipped was run for this record on the
lane's shift file at SS of the main checkout's run. In it 303 of the
lane's 386 data ports had no timed path, and the worst setup read 3751.64
ps against sign-off's 3737.37 ps.

The 1.0 views were written again by ``make handoff`` at 2427a65, in a
clone of that commit, on the main checkout's build, whose final stage
signatures are those of both releases. That run reproduced the 1.0 record
(12 checks passed in the layout tool, the model within -1.54 to +1.79 ps
of flat timing). Its stand-alone files were then read with their own
netlist, SPEF and lane Liberty by the check of 8a3bf22, against the
sign-off reading and timing facts of the main checkout's run, which equal
the release run's byte for byte. The following table compares the two sets
of views in the func mode. The differences are hand-off less sign-off,
without the common-path credit, in ps, and the worst slacks are those of
all endpoints, with sign-off's in parentheses.

=========  ======  =====  =========================  ==========================  ============  ===============  =============
Level      Corner  Views  Largest setup              Largest hold                Ports beyond  Worst setup      Worst hold
                          difference                 difference                  1 ps
=========  ======  =====  =========================  ==========================  ============  ===============  =============
dcmp_lane  SS      1.0    -41.07 (``scan_out[3]``)   -34.34 (``lout_data[34]``)  386 of 386    9.93 (22.69)     33.32 (32.94)
dcmp_lane  SS      1.0.1  -0.001                     +0.000                      0             22.69 (22.69)    32.94 (32.94)
dcmp_lane  TT      1.0    -28.43 (``rbus_credit``)   -24.75 (``scan_out[5]``)    272 of 386    201.21 (219.69)  19.44 (19.25)
dcmp_lane  TT      1.0.1  -0.001                     +0.000                      0             219.69 (219.69)  19.25 (19.25)
dcmp_lane  FF      1.0    -21.83 (``rbus_credit``)   -19.91 (``scan_out[5]``)    223 of 386    251.41 (261.23)  12.76 (12.67)
dcmp_lane  FF      1.0.1  +0.000                     +0.000                      0             261.23 (261.23)  12.67 (12.67)
dcmp_top   SS      1.0    -81.07 (``scan_out[57]``)  -61.72 (``scan_out[47]``)   727 of 737    18.59 (34.19)    20.18 (20.15)
dcmp_top   SS      1.0.1  -0.001                     +0.001                      0             34.19 (34.19)    20.15 (20.15)
dcmp_top   TT      1.0    -55.84 (``scan_out[57]``)  -47.17 (``scan_out[47]``)   711 of 737    171.55 (184.14)  12.54 (12.46)
dcmp_top   TT      1.0.1  +0.001                     +0.001                      0             184.14 (184.14)  12.46 (12.46)
dcmp_top   FF      1.0    -43.39 (``scan_out[57]``)  -38.38 (``scan_out[47]``)   706 of 737    192.36 (217.37)  8.17 (8.11)
dcmp_top   FF      1.0.1  +0.001                     +0.000                      0             217.37 (217.37)  8.11 (8.11)
=========  ======  =====  =========================  ==========================  ============  ===============  =============

The shift files give the same port differences. Their worst setup lay
9.82 to 25.47 ps below sign-off's in the lane and 25.01 to 42.63 ps below
in the top with the 1.0 views, and equal to it with the 1.0.1 views. Most
of the 1.0 differences are pessimistic, but some are not. The 1.0 top
files were optimistic by up to 15.56 ps in setup (``scan_in[53]``) and
20.19 ps in hold (``scan_in[54]``) at SS, and the lane's by up to 4.04 ps
in hold (``rbus_data[252]``). The 1.0 files read on sign-off's extraction
in place of their own still left the lane's outputs up to 18.38 ps below
sign-off's setup slack at FF (``lout_data[47]``), close to the 18.75 ps
between the early and late reference arrival.

The top's model of each release is compared with flat timing in the
following table, over every port of both modes at SS and FF (2,760
figures). The first row is the 1.0 views' own comparison, made by ``make
handoff-compare`` at 2427a65 on the main checkout's build. Flat timing on
sign-off's extraction reads the 1.0.1 lane and top SPEF files, and the 1.0
model was timed against it with the 1.0.1 stand-alone files, which both
views read.

=====  ============================  ===================  ===========
Model  Flat timing on                Model less flat, ps  Beyond 2 ps
=====  ============================  ===================  ===========
1.0    the layout tool's extraction  -1.54 to +1.79       0
1.0    sign-off's extraction         -14.52 to +25.63     2,316
1.0.1  sign-off's extraction         -1.70 to +1.80       0
=====  ============================  ===================  ===========

3 Constraints
=============

The resolution session reads the committed SDC as sign-off does
(``SIGNOFF_MODE``, the mode's ``SCAN_EN_CASE``, ``clock_tree_built`` set)
on the handed-off netlist and SPEF at one corner, writes it with
``write_sdc`` and replaces each reference pin by its arrival, as in
section 2. It also writes the constraints as sign-off read them, with the
reference pins of sign-off's run, for the sign-off reading. Each file
states the pins and arrivals that it holds in its header and sets on-chip
variation analysis. The check then compares the setup and hold slack of
every data port, with the common-path credit off, within 1 ps, and the
worst slacks of all endpoints with sign-off's facts within 1 ps. The
sign-off reading must itself give sign-off's worst slacks and output port
slacks within 0.1 ps, and the file must hold no tool path, variable,
``source`` or sign-off procedure.

Every file passed. The largest port difference (hand-off less sign-off, in
ps) and the worst slacks of all endpoints on the handed-off files, with
sign-off's in parentheses, are listed in the following table. The lane's
check compares all 772 slacks of its 386 data ports, and the top's 1,470 of
the 1,474 of its 737 data ports, since ``ahb_hreadyout`` and ``ahb_hresp``
are untimed in both readings.

=========  =====  ======  ================  ===============  =================  =============
Level      Mode   Corner  Setup difference  Hold difference  Worst setup        Worst hold
=========  =====  ======  ================  ===============  =================  =============
dcmp_lane  func   SS      -0.001            +0.000           22.69 (22.69)      32.94 (32.94)
dcmp_lane  func   TT      -0.001            +0.000           219.69 (219.69)    19.25 (19.25)
dcmp_lane  func   FF      +0.000            +0.000           261.23 (261.23)    12.67 (12.67)
dcmp_lane  shift  SS      +0.001            +0.000           3737.37 (3737.37)  32.94 (32.94)
dcmp_lane  shift  TT      +0.000            +0.000           3819.69 (3819.69)  19.25 (19.25)
dcmp_lane  shift  FF      +0.000            +0.000           3861.23 (3861.23)  12.67 (12.67)
dcmp_top   func   SS      -0.001            +0.001           34.19 (34.19)      20.15 (20.15)
dcmp_top   func   TT      +0.001            +0.001           184.14 (184.14)    12.46 (12.46)
dcmp_top   func   FF      +0.001            +0.000           217.37 (217.37)    8.11 (8.11)
dcmp_top   shift  SS      +0.001            +0.001           3856.16 (3856.16)  20.15 (20.15)
dcmp_top   shift  TT      +0.001            +0.001           3886.18 (3886.17)  12.46 (12.46)
dcmp_top   shift  FF      +0.001            +0.000           3902.37 (3902.37)  8.11 (8.11)
=========  =====  ======  ================  ===============  =================  =============

In sign-off's reading the common-path credit changes no port slack, since
sign-off's timer gives no credit to a port path that counts from a
reference pin. The slacks with and without it are equal at every port of
all 12 readings, and the stand-alone files lose none. The credit that the
1.0 files lost against the layout tool's reading (up to 38.17 ps in the
top, in both runs at 2427a65) has no counterpart here.

``make handoff-bad`` feeds the check three bad inputs against the lane's
func file at SS. Two are copies of that file, one with the first input
``-max`` delay raised by 5 ps and one that sources the sign-off procedures,
and the third reads the file with the layout tool's extraction in place of
the handed-off SPEF. The check failed on each as it must, with these lines
among others::

    FAIL setup lout_credit: 180.501 ps signed off, 175.501 ps handed off (-5.000 ps)
    FAIL line 1187 of the file holds 'source'
    FAIL worst setup 9.93 ps handed off, 22.69 ps at sign-off (-12.76 ps)

On the layout tool's extraction 300 slacks of 169 ports lay beyond 1 ps,
the largest -8.08 ps in setup (``scan_out[3]``) and +7.19 ps in hold
(``rbus_credit``), and the worst setup read 12.76 ps below sign-off's. The
three cases gave the same lines and readings in the main checkout's run.

4 Top's model against flat timing
=================================

Each figure is taken from the worst setup path of a port. Input setup is
the time before the capturing clock edge at the clock port by which the
input must arrive, and output delay the latest arrival after the launching
edge. Where the worst path runs from port to port, its delay is given
instead. The flat session reads both levels' netlists, the top's SPEF and
the lane's SPEF at each lane with ``read_spef -path``. The model session
reads the top's Liberty model in a wrapper of one instance, with the SDC's
derates on that instance. Both read the same stand-alone SDC, with clock
uncertainty set to 0. Every port of the top was timed this way in both
modes at SS and FF, and the model must lie within 2 ps of flat timing at
every port. The sampled ports of each interface in the func mode are
listed in the following table, in ps. The shift figures agree with them to
0.01 ps.

==============  ============  ========  =======  ==========  ========  =======  ==========
Port            Figure        Model SS  Flat SS  Difference  Model FF  Flat FF  Difference
==============  ============  ========  =======  ==========  ========  =======  ==========
fin_tvalid      input setup   255.10    255.05   +0.05       99.38     99.51    -0.13
fin_tdata[0]    input setup   12.61     12.53    +0.08       -30.42    -30.32   -0.10
fin_tdata[127]  input setup   99.88     100.20   -0.32       16.79     17.07    -0.28
fin_tlast       input setup   88.24     88.17    +0.07       13.55     13.65    -0.10
fin_tready      port to port  104.57    104.92   -0.35       66.12     66.31    -0.19
cmd_valid       input setup   -16.82    -16.16   -0.66       -25.55    -24.90   -0.65
cmd_data[0]     input setup   -60.23    -59.79   -0.44       -51.25    -50.87   -0.38
cmd_data[63]    -             no path   no path  -           no path   no path  -
cmd_ready       output delay  773.54    773.27   +0.27       437.46    437.28   +0.18
hst_tready      input setup   -30.96    -30.86   -0.10       -27.19    -27.03   -0.16
hst_tvalid      output delay  753.51    753.13   +0.38       454.81    454.21   +0.60
hst_tdata[0]    output delay  626.21    625.59   +0.62       348.48    348.15   +0.33
hst_tdata[255]  output delay  701.51    700.86   +0.65       395.04    394.68   +0.36
hst_tlast       output delay  720.80    720.18   +0.62       404.91    404.61   +0.30
ahb_hsel        input setup   -50.04    -49.84   -0.20       -71.03    -70.72   -0.31
ahb_haddr[0]    input setup   -67.19    -66.93   -0.26       -82.03    -81.75   -0.28
ahb_hwdata[31]  input setup   -106.02   -105.66  -0.36       -98.89    -98.58   -0.31
ahb_hreadyout   -             no path   no path  -           no path   no path  -
ahb_hrdata[0]   output delay  993.97    993.59   +0.38       531.49    531.27   +0.22
scan_en         -             no path   no path  -           no path   no path  -
scan_in[0]      input setup   -43.39    -43.13   -0.26       -70.29    -70.04   -0.25
scan_in[48]     input setup   223.25    223.28   -0.03       58.72     58.79    -0.07
scan_in[50]     input setup   338.44    339.09   -0.65       217.70    218.16   -0.46
scan_in[60]     input setup   78.11     79.81    -1.70       43.92     44.78    -0.86
scan_out[0]     output delay  869.62    868.91   +0.71       498.64    498.07   +0.57
scan_out[48]    output delay  954.02    953.78   +0.24       517.63    517.26   +0.37
scan_out[50]    output delay  700.31    699.77   +0.54       438.63    438.04   +0.59
scan_out[60]    output delay  796.15    795.86   +0.29       480.73    480.38   +0.35
==============  ============  ========  =======  ==========  ========  =======  ==========

``fin_tready`` is reached from ``rst_flash_n`` through gates alone, and
``scan_en`` is held by the mode's case analysis. ``cmd_data[63]`` and
``ahb_hreadyout`` have no timed path in either view.

In each of the four sessions 690 of the 737 ports were timed in both views
by the same kind of path, and every difference lay between -1.70 ps
(``scan_in[60]``, SS) and +1.80 ps (``scan_out[32]``, SS), so all 2,760
figures are within the 2 ps limit. ``rst_core_n`` ends on a crossing bound
in both views, and 46 ports have no timed path in either (42 bits of
``cmd_data``, ``ahb_htrans[0]``, ``ahb_hreadyout``, ``ahb_hresp`` and
``scan_en``). The worst difference of each interface over every port, both
modes and both corners is listed in the following table, in ps. Each was
found in the func mode, which the shift figures match to 0.01 ps.

=========  ============  ==========  ======  ===================
Interface  Figure        Difference  Corner  Port
=========  ============  ==========  ======  ===================
fin        input setup   -1.12       SS      ``fin_tdata[14]``
fin        port to port  -0.35       SS      ``fin_tready``
cmd        input setup   -0.74       SS      ``cmd_data[5]``
cmd        output delay  +0.27       SS      ``cmd_ready``
hst        input setup   -0.16       FF      ``hst_tready``
hst        output delay  +1.06       SS      ``hst_tdata[90]``
ahb        input setup   -0.43       FF      ``ahb_hwdata[22]``
ahb        output delay  +0.43       SS      ``ahb_hrdata[27]``
scan       input setup   -1.70       SS      ``scan_in[60]``
scan       output delay  +1.80       SS      ``scan_out[32]``
rst        input setup   -0.22       SS      ``rst_fab_n``
rst        port to port  -0.35       SS      ``rst_flash_n``
=========  ============  ==========  ======  ===================

A negative input setup or port-to-port difference is optimistic, since the
model then asks less of the chip than flat timing does. The model is
optimistic by at most 1.70 ps on an input and 0.35 ps on a port-to-port
path, and pessimistic by 0.17 to 1.80 ps on every output. The flat session
drops the coupling capacitance on the lanes' port nodes (``read_spef
-path``), worth a few tenths of a ps at a lane port. The rest of the
differences was not traced.

In an earlier run at bc32b30, a model read without the SDC's derates gave
output delays up to 45 ps short of flat timing, because its delay arcs
carry no derate while its setup arcs do. The derates are therefore applied
to the model's instance, as the top applies them to its lanes.

5 Estimates
===========

The banks (``fakeram7_256x256``) and the register files
(``fakeregfile_128x64``) have a typical timing view only, derated by 10% at
every corner. Their register stages were traced from every port on all
paths, with ``scan_en`` free as in the models: none of the lane's 386
ports and none of the top's 737 reaches a bank, and the 97 top ports that
reach a lane continue on lane ports that reach none. No figure of section
4 rests on the banks' model.

Each model's minimum period is set by the worst register path inside its
level. The following table lists the top's clk_core path in the func mode,
with OpenSTA's slack from the resolution session and the minimum period
that the layout tool wrote into the model on the same extraction, in ps.

======  ========  ==============  ======================
Corner  Slack     Minimum period  Bank on the path
======  ========  ==============  ======================
SS      34.19     966.32          none
TT      299.22    701.18          none
FF      394.29    605.85          ``fakeram7_256x256``
======  ========  ==============  ======================

The minimum period of clk_core in the top's FF view therefore rests on a
bank and is an estimate. Every other minimum period of both levels is set
by a path that meets no bank. The model's minimum periods lie 0.14 to
0.51 ps above the period less OpenSTA's slack, a difference that was not
traced. The clock pins' pulse-width limits were not traced to the sink
that sets them.

6 Not checked
=============

* Hold arcs of the model, and the TT corner, were not compared with flat
  timing.
* The top's layout is still timed by the layout tool, on its own
  extraction and the stage-7 lane views, and that timer takes an output's
  ``-max`` reference arrival early where OpenSTA takes it late. Constraints
  resolved there are not handed off, and the layout's own slack reports
  are not sign-off's.
* The kit's clock-gate views need the run-time correction of section 2 in
  any OpenSTA-based tool. A reader who times the handed-off files on the
  kit's views as shipped loses most of the lane's ports in shift. No other
  timer read the stand-alone files.
* The paths behind the 1.0 files' optimistic differences (section 2) were
  not traced. The 1.0 model was timed on sign-off's extraction in setup
  only, at SS and FF.
* The abstract blocks every layer that the top uses over its whole area,
  as the lane's does. No chip-level route over the block was tried.
