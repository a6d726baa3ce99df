.. ============================================================================
.. integration.rst : notes for the chip's top-level integration
.. ============================================================================

=============================
Kereru-DCMP integration notes
=============================

Kereru-DCMP reaches the chip's top level as one hard block, ``dcmp_top``.
The block holds the four decoder lanes (``dcmp_lane``, hardened at their
own level) and the eight reassembly banks (``fakeram7_256x256``), and it is
placed, clocked, fed, timed and tested from its release views and these
notes. The ports and their protocols are given in the interface
specification (*Kereru-DCMP interface*), and the function, floorplan and
margins in the specification (*Kereru-DCMP inline decompression read
aggregator*).

Release 1.2.2 is commit a8fb092. Its top is synthesized from the RTL of
release 1.2.1 and laid out again on the floorplan of release 1.2, with a
buffer beside the pin of every data input (section 11), and its lane is
that of releases 1.0.1 to 1.2.1, with a byte-identical layout. Every
figure below comes from the release run (``make signoff`` at a8fb092),
which built both levels from synthesis in a clean checkout, or from the
hand-off run at a8fb092, which wrote the release views from that build
(*Hand-off views of both levels*). Sections 10 and 11 give the changes
of releases 1.2.1 and 1.2.2. Both
sign-off runs passed (``SIGNOFF PASS dcmp_lane: 29 passed``, ``SIGNOFF
PASS dcmp_top: 30 passed``), and so did the measurements of both levels,
the shift simulation of every chain and the power-up checks.

1 Outline and pins
==================

1.1 Outline
-----------

The block's abstract is summarized in the following table, beside the
lane's, which the top's own routing respects.

==========================  ======================  ======================
Item                        ``dcmp_top``            ``dcmp_lane``
==========================  ======================  ======================
Outline                     414.936 x 250.290 um    87.912 x 113.130 um
Area                        103,854 um2             9,945.5 um2
Core inset, every side      2.16 um                 2.16 um
Layers blocked              M1 to M9, whole area    M1 to M6, whole area
Layers free above it        none                    M7 to M9, for the top
Supply pins                 M8 and M9 straps        M6 straps
Signal pins                 M4 (west, east),        M5 (north)
                            M5 (north, south)
==========================  ======================  ======================

The chip must not route over the block, since its abstract blocks every
metal layer over the whole outline. Inside, the top routes signals on M2 to
M7 and its clocks on M4 and M5, and leaves M8 and M9 to the supply. Over
each lane it may route signals on M7, and its M7 to M9 supply straps cross
the lane. The
figures and feed points below hold for the block as drawn (R0), the
orientation in which it was built and checked. The abstract states no
symmetry. A quarter turn would put its M4 pins and M9 straps across their
layers' direction, and a mirrored placement was not checked.

1.2 Pins
--------

Each signal pin is a 0.024 by 0.084 um shape on the block's edge, its long
side into the block. The pin groups are listed in the following table,
with spans measured from the block's lower-left corner.

================================================  =====  =====  =====  ================
Pins                                              Edge   Layer  Count  Span, um
================================================  =====  =====  =====  ================
``fin_*``                                         west   M4     168    y 125.4 to 151.9
``hst_*``                                         east   M4     269    y 117.5 to 144.2
``cmd_*``                                         north  M5     66     x 99.6 to 115.6
``ahb_*``                                         north  M5     86     x 299.1 to 313.7
``clk_flash``, ``rst_flash_n``, ``rst_core_n``    south  M5     3      x 12.6 to 12.8
``scan_in``, ``scan_out`` 0 to 11                 south  M5     24     x 10.3 to 12.5
``scan_in``, ``scan_out`` 12 to 23                south  M5     24     x 110.3 to 112.5
``scan_in``, ``scan_out`` 24 to 35                south  M5     24     x 210.2 to 212.4
``scan_in``, ``scan_out`` 36 to 47                south  M5     24     x 309.9 to 312.1
``clk_core``                                      south  M5     1      x 207.468
``clk_fab``, ``rst_fab_n``, ``scan_en``           south  M5     3      x 402.2 to 402.3
``scan_in``, ``scan_out`` 48 to 71                south  M5     48     x 402.4 to 412.9
================================================  =====  =====  =====  ================

The ``cmd_`` pins stand over the column between bank pairs 0 and 1, and
the ``ahb_`` pins over the column between pairs 2 and 3 (specification,
section 9.2). ``cmd_data`` bits 63 to 22 and ``ahb_htrans[0]`` are not
read. No output is constant. The register slave drives ``ahb_hreadyout``
and ``ahb_hresp`` with the AHB-Lite ERROR response (interface, sections
6.1 and 6.2).

2 Power
=======

2.1 Supply pins
---------------

The block has one supply, VDD and VSS at 0.7 V. Its supply pins are the
top's M9 straps, which run north to south over the whole height, and the M8
straps below them, which run west to east. Every strap is 1.7 um wide. The
straps of each rail are 5.4 um apart, and the two rails alternate, so that
a VDD strap lies 2.7 um east of each VSS strap. The first M9 strap centres
are at x 4.16 um (VSS) and 6.86 um (VDD).

2.2 Feed points
---------------

The static drop of section 2.3 holds only if the chip's grid feeds each
rail through bump pads on the block's M9 straps as listed in the following
table (specification, section 10.2). The pad centres are given in the
block's coordinates.

=====  ========  ====================  ===================  ====  ===========
Rail   Pad size  Pitch, x by y         First pad centre     Pads  Feed points
=====  ========  ====================  ===================  ====  ===========
VDD    16 um     43.2 um by 60 um      (12.26, 35.0) um     40    360
VSS    16 um     43.2 um by 60 um      (31.16, 5.0) um      45    351
=====  ========  ====================  ===================  ====  ===========

The analysis stands for each pad by ideal sources on the three M9 straps of
its rail under it, each at three points 6 um apart along the strap, and
leaves out points within 2 um of the die edge. Pads that are smaller,
further apart or off the straps void the drop figures below.

2.3 Power and static drop
-------------------------

The drop limit is 3% of the supply on each rail, shared as 2.0% for the top
and 1.0% for a lane, since the two drops add. The static drop of each level
in the release run is listed in the following table.

===========  ================  ================  =====
Level        VDD drop          VSS drop          Limit
===========  ================  ================  =====
dcmp_lane    0.816% (5.7 mV)   0.638% (4.5 mV)   1.0%
dcmp_top     1.521% (10.6 mV)  1.438% (10.1 mV)  2.0%
both added   2.336%            2.076%            3.0%
===========  ================  ================  =====

The lane's IR analysis feeds it at its own M6 supply pins. The top's loads
each lane's supply pins with a whole lane's power, and its worst points lie
over ``u_lane1`` (VDD) and ``u_lane3`` (VSS).

The power of each level in its functional workload at TT in the release
run is listed in the following table, in mW.

===========  ======  =========  =====================
Level        Total   Own cells  Macros
===========  ======  =========  =====================
dcmp_lane    40.89   6.83       34.06, register files
dcmp_top     269.45  19.04      86.85, banks
                                163.56, four lanes
===========  ======  =========  =====================

The top counts each lane at 40.89 mW, the lane's own 40.889 mW rounded up.
The figure is set in the top's sign-off settings, and ``make measure-top``
fails if it is below the power of the lane's own sign-off run. Each SRAM is
assumed to draw a fixed figure at full rate, which the power analysis adds
to the figure of its Liberty view (about 2.9 mW a bank and 5.5 mW a
register file in these workloads). The assumed figures are 8 mW per
``fakeram7_256x256`` (64 mW in the banks) and 3 mW per
``fakeregfile_128x64`` (12 mW in each lane, 48 mW in the four).

3 Clocks
========

3.1 Insertion
-------------

The block has three clock ports, which are asynchronous to each other, and
it needs no phase relation between them. Their insertion delays were
measured by the release run's top measurement (``make measure-top``),
which times the whole block flat, the lanes' netlists included, on
sign-off's extraction at SS and at FF. One extraction serves both corners,
so the corners differ in their cells only. The last row comes from the lane
measurement (``make measure-lane``), on the lane alone and counted from its
own clock port. The lane's layout is unchanged since release 1.0.1, and so
are its figures.

Each figure is taken over every sink of its clock, the eight banks
included. The earliest is the earliest early arrival at any sink and the
latest is the latest late arrival. The mean is the mean latency, each
latency taken midway between a sink's early and late arrival. The
insertion delays are listed in the following table, in ps.

=====================  ======  ========  =====  ======  ========  =====  ======
Clock port             Sinks   Earliest  Mean   Latest  Earliest  Mean   Latest
                               SS        SS     SS      FF        FF     FF
=====================  ======  ========  =====  ======  ========  =====  ======
clk_core               33,400  284.1     394.7  453.4   183.8     245.3  284.0
clk_flash              2,694   229.3     256.9  290.3   139.7     160.1  187.1
clk_fab                263     202.1     221.6  240.2   124.2     136.8  148.8
clk_core, lane alone   6,494   146.0     174.8  203.5   87.2      104.5  122.3
=====================  ======  ========  =====  ======  ========  =====  ======

The limits of the latest arrival are 600 ps from the block's port and
280 ps from a lane's port, stated at SS. In the flat measurement a lane's
latest arrival counts from its first clock load and is 196.8 to 199.8 ps
at SS and 119.1 to 120.8 ps at FF.

Skew is the spread of the latencies in a group of sinks, with the
scheduled banks left out. The skew and the mean latency of each group are
listed in the following table, in ps.

===========================  ======  ========  =====  ========  =====  =====
Sinks                        Count   Mean SS   Skew   Mean FF   Skew   Limit
                                               SS               FF
===========================  ======  ========  =====  ========  =====  =====
clk_core, whole hierarchy    33,392  394.7     75.2   245.3     54.9   100
clk_core, each lane's sinks  6,494   391.9 to  23.4   243.2 to  16.9   80
                                     409.8            256.8
clk_flash                    2,694   256.9     20.4   160.1     23.8   80
clk_fab                      263     221.6     4.6    136.8     5.0    80
clk_core, lane alone         6,494   174.8     23.4   104.5     16.9   80
===========================  ======  ========  =====  ========  =====  =====

Every insertion and skew figure at FF is within the limits that the
specification states at SS. Sign-off's timing takes the mean of clk_core
over the top's 7,416 registers alone, 367.7 ps at SS and 223.8 ps at FF,
and its means of clk_flash and clk_fab are those above. Every input, the
clock ports included, was timed with a ``BUFx2_ASAP7_75t_R`` driving it. A
weaker driver or a slower edge at a clock port adds to every latency
above.

3.2 What the chip balances
--------------------------

Every port budget counts from the mean clock arrival at the block's
registers (specification, section 8.1). The chip's clock tree must
therefore take the mean latency of each clock above as the insertion delay
of the block's clock port. The flash back end's registers must then see
clk_flash at the same chip latency as the block's registers do on average,
and the read scheduler's and the host DMA's registers must see clk_core in
the same way. The fabric's registers on the AHB-Lite port are balanced on
clk_fab alike.

The hand-off constraints count each port budget from the clock pin of the
register that sign-off's run recorded as nearest the mean, with that pin's
arrival at the file's corner added (section 6.2). The late arrival is added
to every ``-max`` delay and the early one to every ``-min`` delay. The
arrivals in the top's SS and FF files are listed in the following table,
in ps.

=========  =========  ========  =========  ========
Clock      Early SS   Late SS   Early FF   Late FF
=========  =========  ========  =========  ========
clk_core   338.3      397.1     207.1      240.5
clk_flash  235.6      278.2     148.3      171.9
clk_fab    204.8      238.3     126.9      146.8
=========  =========  ========  =========  ========

Midway between early and late, each lies within 0.1 ps of sign-off's mean
of section 3.1.

For clk_core the two means differ. Sign-off's mean, which the hand-off
constraints use, is taken over the top's own registers (367.7 ps at SS),
and the mean over the whole hierarchy, the lanes' registers included, is
394.7 ps. The release run's flat timing counts the port budgets from the
second and sign-off from the first, and both met setup and hold at every
port, so the chip may balance the block's clk_core port to either figure.
The flat reading's worst setup at SS, +22.7 ps, lies in a lane, and
sign-off's, +48.3 ps, in the bank read path.

3.3 Scheduled offsets
---------------------

Inside the block, the eight banks are clocked early against clk_core's
other sinks by a scheduled offset of -100 ps, to give the bank inputs their
hold time. The flat measurement of section 3.1 built them at -90.5 to
-87.0 ps at SS, within the 15 ps tolerance. At FF they are built at -49.1
to -46.2 ps, up to 53.8 ps later than the schedule and beyond its
tolerance. The tolerance is stated at SS, and the measurement reports the
FF offsets without judging them. Hold at the bank inputs is timed at every
corner, and the release run's flat timing met hold at FF with +6.1 ps at
its worst end (section 6.5). The paths from the banks' outputs to
dispatch's read bus register, which the early clock shortens, met hold at
FF with +196.3 to +265.9 ps for the four bank pairs in the same
measurement. The clock schedule (*Kereru-DCMP clock schedule*), sections 1
and 2, gives the definition and the figures. The offsets need nothing of
the chip.

3.4 Shift mode
--------------

In the ``shift`` mode all three clocks run at a 10 ns period, with the
functional mode's uncertainties (specification, section 6.1). Every port
then has 30% of that period on its own clock, each scan port on its
chain's clock (section 5) and ``scan_en`` on clk_core.

4 Resets
========

4.1 Each reset alone
--------------------

Each reset port is active low, asserted and released synchronously to its
own clock, and arrives within 30% of that clock's period. What a reset of
one domain alone does is listed in the following table. The interface
specification, section 5.1, gives each case in full.

===============  ===========  ==================================================
Reset            Domain       Effect
===============  ===========  ==================================================
``rst_fab_n``    clk_fab      Returns ``CTRL`` and ``SCRATCH`` to 0, with
                              ``ahb_hreadyout`` high. Traffic runs on, and the
                              counters in clk_core and their mirrors are kept.
``rst_core_n``   clk_core     Drops ``fin_tready`` first, then resets the core
                              logic through a seven-stage pipeline.
                              ``cmd_ready`` and ``hst_tvalid`` are low from
                              the first edge that samples the reset, and
                              every open extent and partly sent block is lost.
                              ``fin_tready`` rises only after the ingress flush.
``rst_flash_n``  clk_flash    Drops ``fin_tready`` at once, through gates alone.
                              Every open extent that is not complete returns
                              256 beats of zeros with status 3 (ingress abort).
                              ``cmd_ready`` is low while clk_core sees the reset.
===============  ===========  ==================================================

4.2 Rules for the chip's logic
------------------------------

The chip's resets, read scheduler, flash back end and host DMA must keep
the rules in the following table.

==  ==================================================  ========================
No  Rule                                                Source
==  ==================================================  ========================
1   At power-up, ``rst_core_n`` and ``rst_flash_n``     interface, section 5.1
    are low together for at least 10 clk_flash
    cycles, and ``rst_fab_n`` is low for at least
    three clk_fab cycles while ``rst_core_n`` is
    low.
2   ``rst_core_n`` stays low for at least two           specification,
    clk_core cycles, so that clk_flash cannot miss      section 6.3
    it.
3   Two ``rst_flash_n`` pulses less than 3 clk_flash    interface, section 5.1
    cycles apart, or so close that clk_core sees
    them as one, give one flash abort, and no
    command is taken between them once clk_core
    has seen the first.
4   The read scheduler holds ``cmd_data`` while         interface, section 3.1
    ``cmd_valid`` is high and ``cmd_ready`` low.
    ``cmd_ready`` is low for a cycle after every
    accepted command, and from the flash abort
    until at most 7 clk_core cycles after
    ``rst_flash_n`` is released.
5   After an ingress abort, a tag is reused only when   specification,
    every fragment of its old extent has been           section 13.2
    cancelled or has passed the ingress FIFO.
    Acceptance on ``fin_`` is not enough.
6   After ``rst_core_n``, every outstanding tag is      interface, section 5.2
    lost, and the back end is reset or drained
    before those tags are used again.
7   After ``rst_flash_n``, the back end starts with a   interface, section 5.2
    new packet and cancels every fragment of the
    extents it was serving.
==  ==================================================  ========================

The block keeps one rule itself. ``fin_tready`` is low at least two
clk_flash cycles (2.5 ns) before the core logic enters reset
(specification, section 6.2). The top testbench judges it on every core
reset. In the release run, the run ``reset_core`` (seed 4) judged 20 core
resets on the RTL.
A command accepted before clk_core has seen ``rst_flash_n``, though sent
after its release, may still complete with ingress abort.

5 Scan
======

Every flop is a scan flop on one of 72 chains, and each chain stays in one
clock domain, so no lockup latch is needed. The chains of the release run
are listed in the following table. ``scan_in[n]`` and ``scan_out[n]`` are
the ends of chain n.

========  ============================  ======  ===========  ===============
Bits      Chains                        Count   Flops each   Clock
========  ============================  ======  ===========  ===============
0 to 47   lane k on bits 12k to 12k+11  48      540 or 541   clk_core
48        top, registers                1       263          clk_fab
49 to 54  top, ingress FIFO             6       449          clk_flash
55 to 71  top, core logic               17      436 or 437   clk_core
========  ============================  ======  ===========  ===============

Each lane has six chains of 540 and six of 541 flops, and the top's clk_core
chains are thirteen of 436 and four of 437, so the block holds 36,317 scan
flops. The release run shifted every chain on the final netlists of both
levels. The test enable of every clock gate is ``scan_en``, so gated
registers shift too.

``scan_en`` is static in each mode. It is held at 0 in ``func`` and at 1 in
``shift``, and the constraints time it on clk_core alone. It arrives at
its port within the shift budget of section 3.4 and must settle at every
flop within the same cycle. That settling is measured by timing every path
from ``scan_en`` in ``shift`` at SS with the mode's case lifted. Its
figures are listed in the following table, in ps, the top's from the
release run and the lane's from the lane measurement of its unchanged
layout.

=========  =========  ==============  =======
Level      Ends       Latest arrival  Spare
=========  =========  ==============  =======
dcmp_top   36,566     4,779.0         5,501.0
dcmp_lane  6,529      5,964.7         4,096.5
=========  =========  ==============  =======

6 Views and constraints
=======================

6.1 Views
---------

The release holds, for each level, the GDS, the LEF abstract, the netlist,
a Liberty model at SS, TT and FF (files ``_slow``, ``_typical`` and
``_fast``), a SPEF for each corner and a constraints file for each mode at
each corner. Each SPEF is the extraction that sign-off times on, made by
OpenROAD from the final DEF with the kit's rules in the last stage of the
flow, and it equals sign-off's own below its header. The kit has one set of
extraction rules, so a level's three SPEF files are one extraction under
three names. The layout tool's own extraction, which release 1.0 handed
off, is not part of the release. On the lane of the release run's build it
gives 28.69 pF of net capacitance, against 26.10 pF in sign-off's.

The lane's Liberty views are written on sign-off's extraction, and they are
the views that the top's sign-off read. The top's model is written on the
same extraction, with the lanes read through those views. The banks and the
lanes' register files are empty cells in the GDS, since the kit has no
layout for them. The run record *Hand-off views of both levels* describes
how each file is made and checked.

6.2 Constraints
---------------

Each file ``dcmp_top_MODE_CORNER.sdc`` holds one mode (``func`` or
``shift``) at one corner and reads no other file. Use the file of the
corner being timed, with propagated clocks and on-chip variation analysis.
The port budgets of the specification, section 8.1, are written in it with
the reference register's arrival at that corner added, so a file must not
be used at another corner. It also holds the block's derates (0.95 early
and 1.05 late on cells and nets, 0.90 and 1.10 on the banks), the crossing
bounds between the three clocks (the mode's fastest period, no hold check)
and ``scan_en`` held by the mode's case.

The files were resolved in OpenSTA, the timer that sign-off runs, with the
reference pins that sign-off's run recorded. On inputs and outputs alike,
the pin's late arrival is added to each ``-max`` delay and its early
arrival to each ``-min`` delay, which is OpenSTA's convention. The layout
tool's timer takes an output's ``-max`` reference arrival early, so a file
resolved there would not agree with sign-off at the outputs.

Each file was then read in an OpenSTA session that loaded only the
handed-off netlist, SPEF and SDC with the kit's and the macros' views, and
compared with a reading of sign-off's own netlist and extraction under the
signed-off constraints. In all twelve files of the two levels, every data
port's setup and hold slack agreed within 1 ps (the largest difference was
0.001 ps), and the worst slacks of all endpoints equalled sign-off's to
0.01 ps. OpenSTA credits no common clock path between a port's
register and the reference pin, so that credit is 0.00 ps in both readings
and the stand-alone files lose none of it.

6.3 Clock gates
---------------

The kit's Liberty views of its clock gates (the ICG cells, among them the
block's ``ICGx1_ASAP7_75t_R``) carry a ``when`` condition on the clock arc,
``(ENA) + (!ENA * SE)``. OpenSTA passes no clock edge through the gate
under that condition once SE is held at 1, so in ``shift``, where
``scan_en`` is held at 1, every gated register would be left unclocked and
untimed. Sign-off's timer reads the kit's sequential views without that
condition, and the hand-off's sessions read a run-time copy of them with
the condition removed. A chip team that times the block in a tool built on
OpenSTA must do the same. The kit's own files are left unchanged.

6.4 Liberty model
-----------------

One model serves both modes, since it was written with ``scan_en`` free.
Its delay arcs carry no derate while its setup arcs do, so the SDC's
``set_timing_derate`` lines must be applied to the block's instance. The
model was compared with flat timing on the handed-off SPEF at 8,310
figures, late and early, of the block's ports in both modes at SS, TT and
FF (``make handoff-compare`` on the views of the hand-off run at a8fb092).
The model differs from flat timing by -0.38 to +1.57 ps on the 4,152 late
figures and by -1.26 to +0.62 ps on the 4,158 early ones, all within the
comparison's limit of 2 ps. Every data input's first cell stands within
8.8 um of its pin, which the model needs (section 11). A
copy of the SS model with one hold check raised by 5 ps failed the same
comparison at ``ahb_hready`` (+5.21 ps), as it must.

No port arc reaches a bank or a register file, whose timing views are
typical only, derated by 10% at every corner. The minimum period of
clk_core in the TT and FF models is set by a path through a bank and is
therefore an estimate.

6.5 Timing of the layout
------------------------

The worst slacks of sign-off's timing check in the release run are listed
in the following table, in ps. The top is timed with the lanes through
their Liberty models.

=====  ======  ===========  ==========  ============  ===========
Mode   Corner  Top setup    Top hold    Lane setup    Lane hold
=====  ======  ===========  ==========  ============  ===========
func   SS      48.3         10.4        22.7          32.9
func   TT      168.8        7.1         219.7         19.3
func   FF      191.5        6.1         261.2         12.7
shift  SS      3,451.8      10.4        3,737.4       32.9
=====  ======  ===========  ==========  ============  ===========

The top's worst setup at SS is in the bank read path, from
``pick_output[7]`` to ``data_q[74]``. Its worst hold is an input path at
every corner, from ``cmd_data[11]`` into the command queue at SS and TT
and from ``fin_tdata[43]`` into the ingress FIFO at FF. In ``shift`` the setup slack is over 3.4 ns at every corner (the top's
worst, at SS, is ``rst_fab_n`` to ``ahb_hreadyout``), and hold equals that
of ``func``. Slew and load were within their limits at every
pin in both modes and at every corner.

The release run's flat timing of the whole block, the lanes' netlists
included, gave +22.7 ps of setup in ``func`` at SS, in a lane, and
+23.6 ps of hold at SS and +6.1 ps at FF in both modes. It counts the port
budgets from the mean clock arrival over all sinks of section 3.1
(394.7 ps for clk_core at SS), where sign-off counts them from the mean
over the top's registers (367.7 ps). It reads the kit's
sequential views with the clock gates' condition removed, as the hand-off
does (section 6.3), so every register end is timed in both modes, the
30,883 registers behind the 249 clock gates included.

The handed-off SPEF and constraints are those that sign-off timed, so a
chip that times the block on its views reads the worst slacks of the table
above (section 6.2). The models' worst register paths at SS leave clk_core
22.7 ps to spare in the lane and 48.3 ps in the top.

7 Not checked
=============

The following items were not run or not checked:

* The banks and register files themselves. Their timing comes from a
  typical-only view with a 10% derate, their power from an assumption, and
  the GDS holds no layout of them.
* DRC on the whole die. The deck runs on 219 of the top's 1,092 windows and
  on 36 of the lane's 108, and markers of the rules that stock blocks break
  too are not judged.
* LVS against the netlist. The kit has no LVS deck. The sign-off check
  compares the GDS with the layout database for shorts, opens, pin labels
  and wells, and traces each lane at the top only to its pins.
* Antenna rules, which the kit does not have.
* Dynamic drop and electromigration. The drop of section 2.3 is static.
* Glitch power. The activity comes from a simulation without delays.
* Crosstalk delay and noise, which no timing run computed. Every corner
  uses the same extraction.
* The kit's clock-gate views as shipped. The hand-off's check and the flat
  timing read a run-time copy with the clock arc's condition removed
  (section 6.3).
* The sinks that set the pulse-width limits of the Liberty models' clock
  pins.
* A capture mode and test patterns. Only ``func`` and ``shift`` are
  constrained.
* Any chip-level route to the block or placement beside it, and any
  orientation other than R0.
* The second cycle of an ERROR response with ``ahb_hready`` held low, in
  which the slave holds its response. No testbench run drives that case.
  On an AHB-Lite bus ``ahb_hready`` in that cycle is the slave's own
  ``ahb_hreadyout``, which is high.

8 Release 1.1
=============

Release 1.1 is commit 5b92b8b. It was the layout of release 1.0.1
(c17858c, the layout of 36ec9ba) with a functional ECO of 18 cells and 36
nets beside the register slave, which removed two tie cells and moved no
existing cell. The ECO gave ``ahb_hreadyout`` and ``ahb_hresp`` the
AHB-Lite ERROR response, where releases 1.0 and 1.0.1 held both ports
constant and answered OKAY (interface, sections 6.1 and 6.2).
``rst_fab_n`` reached both ports through gates alone, with +348 ps of
slack to ``ahb_hreadyout`` and +220 ps to ``ahb_hresp`` at SS in
``func``. Scan chain 48 grew from 259 to 261 flops. The ports, pins,
outline, placement and clock tree were otherwise those of release 1.0.1,
and the lane's views were unchanged.

Release 1.1's figures come from ``make signoff`` and the hand-off run at
5b92b8b (*Release 1.1: the runs*), and the ECO is recorded in *Aggregator
top: release 1.1 ECO, AHB-Lite ERROR response*. Section 9 gives those that
release 1.2 changes. The ECO's configuration has left the tree, and
release 1.1 is built from its own commit.

9 Release 1.2
=============

Release 1.2 is commit 7c0f8ef. The top is built from RTL that holds
release 1.1's ERROR response, on a new floorplan (specification, section
9.2). The bank row stands on the north edge, the ``cmd_`` and ``ahb_``
pins stand on that edge between the bank pairs, and the bank write data,
the lanes' read bus and ``scan_en`` are driven by trees of their own. The
outline, the supply pins, the feed points, the pins of the south edge and
the scan chains are those of release 1.1. The lane is unchanged, and its
layout is byte-identical to that of releases 1.0.1 and 1.1.

Two features of the top's layout concern the chip's timing. Each of the 48
lane chain outputs (``scan_out`` bits 0 to 47) is driven through a buffer
placed beside its lane pin, and at these ports the top's Liberty model is
within 2 ps of flat timing (section 6.4). The top's setup repair on the
routed database works to a 30 ps margin, so that setup is met also in the
flat timing of section 6.5, whose port budgets count from the mean over
all clk_core sinks.

9.1 Pins
--------

Four pin groups moved along their edges, with their layers and counts
unchanged. Their spans in both releases are listed in the following table,
in um from the block's lower-left corner.

=========  =====  ================  ================
Pins       Edge   Release 1.1       Release 1.2
=========  =====  ================  ================
``fin_*``  west   y 114.3 to 167.6  y 125.4 to 151.9
``hst_*``  east   y 97.6 to 167.6   y 117.5 to 144.2
``cmd_*``  north  x 41.6 to 186.6   x 99.6 to 115.6
``ahb_*``  north  x 228.3 to 373.4  x 299.1 to 313.7
=========  =====  ================  ================

The chip's routes to these ports must reach the new spans. The ``cmd_``
and ``ahb_`` spans lie over the columns between the bank pairs (section
1.2).

9.2 Register slave response
---------------------------

The register slave drives ``ahb_hreadyout`` and ``ahb_hresp`` from the RTL,
with the response and the reset behaviour of release 1.1 (interface,
sections 6.1 and 6.2), and no ECO is made. The release run proved the top's
netlist equal to the RTL at all 304 outputs and 10,370 registers with
``scan_en`` at 0, and the top bench's ``ahb_error`` run (seed 8) passed on
the RTL and on both netlists. Both ports keep a combinational path from
``rst_fab_n``, and their timing rests on ``rst_fab_n`` arriving within 30%
of clk_fab's period (section 4.1). At SS in ``func`` the worst setup slack
is +673.6 ps at ``ahb_hreadyout`` and +644.8 ps at ``ahb_hresp``, as the
hand-off run reads sign-off's netlist and extraction. In ``shift`` the
path from ``rst_fab_n`` to ``ahb_hresp`` is still the top's worst setup
path, at +3,444.8 ps against 1.1's +3,019.7 ps.

9.3 Figures
-----------

The figures that changed are listed in the following table beside
release 1.1's, in ps unless a unit is given. The clock
schedule (*Kereru-DCMP clock schedule*), section 3, gives the area of the
hold buffers.

=======================================  ================  ================
Figure                                   Release 1.1       Release 1.2
=======================================  ================  ================
Top's power at TT                        270.61 mW         269.10 mW
Top's own cells' power                   20.01 mW          18.69 mW
Banks' power                             87.05 mW          86.85 mW
Top's static drop on VDD                 1.525%            1.521%
clk_core mean latency, SS                397.4             396.8
clk_core mean, top's registers, SS       388.7             380.1
clk_flash mean latency, SS               238.1             244.3
clk_fab mean latency, SS                 293.2             216.6
clk_core latest arrival, SS              462.9             459.6
clk_core skew across the hierarchy, SS   57.0              67.6
clk_flash skew, SS                       12.6              24.0
Banks' offset, SS                        -108.5 to -103.5  -110.2 to -103.4
Banks' offset, FF                        -57.6 to -53.2    -59.5 to -53.7
Top's hold buffers                       1,905             2,916
Top's worst setup, sign-off, SS          +34.2             +34.7
Top's worst hold, sign-off               +8.1 at FF        +3.2 at FF
``scan_en`` latest arrival, SS           6,309.8           4,678.5
=======================================  ================  ================

The chip's clock tree must take the new mean latencies as the insertion
delays of the block's clock ports (section 3.2). At SS clk_fab's mean is
76.6 ps earlier and clk_flash's 6.2 ps later than in release 1.1. The
VSS drop, the lane's figures and the scan chains are unchanged.

9.4 Views
---------

The hand-off run at 7c0f8ef wrote every view of the top anew, and wrote
the lane's views again from its unchanged layout. Its manifest lists the 30
files of both levels. The top's abstract keeps the outline, the blockages
and the supply pins of release 1.1 and carries the moved pins of
section 9.1. The Liberty model of the top passed its comparison with flat
timing (section 6.4).

10 Release 1.2.1
================

Release 1.2.1 is commit d30e3a3. The top is built from RTL that mends
three faults of its resets, on the floorplan of release 1.2, with the
banks' clock aimed from the whole hierarchy's mean and a routed ECO that
also sizes for slew (*Aggregator top: command and host ports through a
core reset, counter reads after rst_fab_n*). The outline, pins, supply
pins and feed points are those of release 1.2. The scan chains keep their
count and clocks; chain 48 holds 263 flops and the top's clk_core chains
7,416. The lane is unchanged, and its layout is byte-identical to that of
releases 1.0.1 to 1.2.

10.1 Port behaviour
-------------------

The changes at the ports are listed below. Each is given in full by the
interface specification, sections 5.1 and 6.

* ``cmd_ready`` and ``hst_tvalid`` are low from the cycle after the first
  clk_core edge that samples ``rst_core_n`` low until the core logic has
  left reset, which is N + 6 cycles for a reset sampled low on N edges. In
  release 1.2 they stayed open for six more cycles after that first edge,
  and a command taken then was lost without a block. A command offered in
  the window waits with ``cmd_ready`` low. A command taken on the first
  edge is lost with the reset, with every other outstanding tag (rule 6 of
  section 4.2).
* At power-up both ports are 0 from the cycle after the first clk_core
  edge.
* A read of a counter or of ``STATUS`` in the first clk_fab cycle after
  ``rst_fab_n`` returns the counters. In release 1.2 it returned 0 for up
  to three cycles. At power-up ``rst_fab_n`` must be low for at least
  three clk_fab cycles while ``rst_core_n`` is low (rule 1 of section 4.2).
* ``rst_core_n`` also reaches clk_fab through a two-flop synchronizer. Its
  input budget of 30% of clk_core's period is unchanged, and the crossing
  into clk_fab met its 1 ns bound with +19.8 ps in the release run's flat
  timing at SS.

10.2 Figures
------------

The figures that changed are listed in the following table beside
release 1.2's, in ps unless a unit is given.

=======================================  ================  ================
Figure                                   Release 1.2       Release 1.2.1
=======================================  ================  ================
Top's power at TT                        269.10 mW         268.98 mW
Top's own cells' power                   18.69 mW          18.56 mW
clk_core mean latency, SS                396.8             397.9
clk_core mean, top's registers, SS       380.1             376.0
clk_flash mean latency, SS               244.3             258.7
clk_fab mean latency, SS                 216.6             244.8
clk_core latest arrival, SS              459.6             455.5
clk_core skew across the hierarchy, SS   67.6              65.8
Banks' offset, SS                        -110.2 to -103.4  -100.1 to -94.0
Banks' offset, FF                        -59.5 to -53.7    -56.8 to -51.7
Top's hold buffers                       2,916             2,399
Top's worst setup, sign-off, SS          +34.7             +40.4
Top's worst hold, sign-off               +3.2 at FF        +7.9 at FF
``scan_en`` latest arrival, SS           4,678.5           4,783.0
=======================================  ================  ================

The chip's clock tree must take the new mean latencies as the insertion
delays of the block's clock ports (section 3.2). At SS clk_fab's mean is
28.2 ps later and clk_flash's 14.4 ps later than in release 1.2. The
static drop, the lane's figures and the pins are unchanged.

10.3 Views
----------

The hand-off run at d30e3a3 wrote every view of the top anew, and the
lane's again from its unchanged layout; its manifest lists the 30 files of
both levels. All 12 constraint files agreed with sign-off's reading within
0.001 ps at every port. The top's Liberty model lay within 2 ps of flat
timing at 8,308 of 8,310 figures (-2.08 to +1.22 ps) and read the late
arrival at ``scan_in[57]`` at SS 2.08 ps early in both modes. Release
1.2.2 mends that (section 11).

11 Release 1.2.2
================

Release 1.2.2 is commit a8fb092. The top is built from the RTL, netlist,
floorplan, pins and settings of release 1.2.1 and laid out again with one
change: every data input drives one buffer beside its pin, held there
through the clock tree, the routes and the ECO, and no cell that a data
input drives stands more than 10 um from the pin (8.8 um at most in this
layout). The top's Liberty model reads an input's slew through a longer
wire as if the wire were not there, by up to 3.6 ps in release 1.2.1's
layout, where such wires reached 71.6 um (*Aggregator top: input pin
wires and the top's timing model*). The lane is unchanged.

11.1 Port behaviour
-------------------

The ports behave as in release 1.2.1. Each data input's load is its pin
buffer and at most 1.00 fF of wire, in place of up to 10.96 fF, so a
driver of the block's inputs sees a smaller load. The clock ports are
unchanged.

11.2 Figures
------------

The figures that changed are listed in the following table beside
release 1.2.1's, in ps unless a unit is given.

=======================================  ================  ================
Figure                                   Release 1.2.1     Release 1.2.2
=======================================  ================  ================
Top's power at TT                        268.98 mW         269.45 mW
Top's own cells' power                   18.56 mW          19.04 mW
Top's cell area                          6,535.1 um2       6,605.6 um2
clk_core mean latency, SS                397.9             394.7
clk_core mean, top's registers, SS       376.0             367.7
clk_flash mean latency, SS               258.7             256.9
clk_fab mean latency, SS                 244.8             221.6
clk_core latest arrival, SS              455.5             453.4
clk_core skew across the hierarchy, SS   65.8              75.2
Banks' offset, SS                        -100.1 to -94.0   -90.5 to -87.0
Banks' offset, FF                        -56.8 to -51.7    -49.1 to -46.2
Top's hold buffers                       2,399             3,656
Top's worst setup, sign-off, SS          +40.4             +48.3
Top's worst hold, sign-off               +7.9 at FF        +6.1 at FF
``scan_en`` latest arrival, SS           4,783.0           4,779.0
Model against flat timing, late          -2.08 to +1.17    -0.38 to +1.57
Model against flat timing, early         -1.23 to +1.22    -1.26 to +0.62
=======================================  ================  ================

The chip's clock tree must take the new mean latencies as the insertion
delays of the block's clock ports (section 3.2). At SS clk_fab's mean is
23.2 ps earlier than in release 1.2.1. The static drop, the lane's figures
and the pins are unchanged.
