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

Release 1.1 is commit 5b92b8b. It is the layout of release 1.0.1
(c17858c, the layout of 36ec9ba) with a functional ECO of 18 cells and 36
nets that gives the register slave the AHB-Lite ERROR response (section
8). Every figure below comes from ``make signoff`` at 5b92b8b (the release
run), which built both levels of 1.0.1 from synthesis in a clean checkout,
made the ECO on that routed top and passed all sixteen of its steps, or
from the hand-off run at 5b92b8b, which wrote the release views from that
build (*Hand-off views of both levels*). The top's figures are those of
the ECO's top (its sign-off run and the measurement step ``eco-measure``);
where they differ from release 1.0.1's, section 8 says so. All three
sign-off runs passed with the release bars (``SIGNOFF PASS dcmp_lane: 29
passed``, ``SIGNOFF PASS dcmp_top: 30 passed`` for 1.0.1's top,
``SIGNOFF PASS dcmp_top_eco: 31 passed``), and so did the measurements,
the shift simulations of every chain and the power-up checks.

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
``fin_*``                                         west   M4     168    y 114.3 to 167.6
``hst_*``                                         east   M4     269    y 97.6 to 167.6
``cmd_*``                                         north  M5     66     x 41.6 to 186.6
``ahb_*``                                         north  M5     86     x 228.3 to 373.4
``clk_flash``, ``rst_flash_n``, ``rst_core_n``    south  M5     3      x 12.6 to 12.8
``scan_in``, ``scan_out`` 0 to 11                 south  M5     24     x 10.3 to 12.5
``scan_in``, ``scan_out`` 12 to 23                south  M5     24     x 110.3 to 112.5
``scan_in``, ``scan_out`` 24 to 35                south  M5     24     x 210.2 to 212.4
``scan_in``, ``scan_out`` 36 to 47                south  M5     24     x 309.9 to 312.1
``clk_core``                                      south  M5     1      x 207.468
``clk_fab``, ``rst_fab_n``, ``scan_en``           south  M5     3      x 402.2 to 402.3
``scan_in``, ``scan_out`` 48 to 71                south  M5     48     x 402.4 to 412.9
================================================  =====  =====  =====  ================

``cmd_data`` bits 63 to 22 and ``ahb_htrans[0]`` are not read.
``ahb_hreadyout`` is tied high and ``ahb_hresp`` low.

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
dcmp_top     1.525% (10.7 mV)  1.437% (10.1 mV)  2.0%
both added   2.341%            2.075%            3.0%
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
dcmp_top     270.61  20.01      87.05, banks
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
so the corners differ in their cells only. The last row comes from the
release run's lane measurement (``make measure-lane``), on the lane alone
and counted from its own clock port.

Each figure is taken over every sink of its clock, the eight banks
included. The earliest is the earliest early arrival at any sink and the
latest is the latest late arrival. The mean is the mean latency, each
latency taken midway between a sink's early and late arrival. The
insertion delays are listed in the following table, in ps.

=====================  ======  ========  =====  ======  ========  =====  ======
Clock port             Sinks   Earliest  Mean   Latest  Earliest  Mean   Latest
                               SS        SS     SS      FF        FF     FF
=====================  ======  ========  =====  ======  ========  =====  ======
clk_core               33,399  270.0     397.4  462.9   176.3     245.7  290.8
clk_flash              2,694   212.4     238.1  265.5   130.7     148.9  167.8
clk_fab                261     270.4     293.2  315.4   178.4     192.8  207.9
clk_core, lane alone   6,494   146.0     174.8  203.5   87.2      104.5  122.3
=====================  ======  ========  =====  ======  ========  =====  ======

The limits of the latest arrival are 600 ps from the block's port and
280 ps from a lane's port, stated at SS. In the flat measurement a lane's
latest arrival counts from its first clock load and is 196.8 to 198.5 ps
at SS and 119.0 to 120.1 ps at FF.

Skew is the spread of the latencies in a group of sinks, with the
scheduled banks left out. The skew and the mean latency of each group are
listed in the following table, in ps.

===========================  ======  ========  =====  ========  =====  =====
Sinks                        Count   Mean SS   Skew   Mean FF   Skew   Limit
                                               SS               FF
===========================  ======  ========  =====  ========  =====  =====
clk_core, whole hierarchy    33,391  397.5     57.0   245.7     46.1   100
clk_core, each lane's sinks  6,494   394.3 to  23.4   243.1 to  16.9   80
                                     405.3            252.5
clk_flash                    2,694   238.1     12.6   148.9     14.3   80
clk_fab                      261     293.2     2.6    192.8     3.3    80
clk_core, lane alone         6,494   174.8     23.4   104.5     16.9   80
===========================  ======  ========  =====  ========  =====  =====

Every insertion and skew figure at FF is within the limits that the
specification states at SS. Sign-off's timing takes the mean of clk_core
over the top's 7,415 registers alone, 388.7 ps at SS and 237.5 ps at FF,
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
clk_core   359.4      417.9     221.5      253.5
clk_flash  217.1      259.0     137.2      160.5
clk_fab    271.7      314.7     179.4      206.2
=========  =========  ========  =========  ========

Midway between early and late, each lies within 0.1 ps of sign-off's mean
of section 3.1.

3.3 Scheduled offsets
---------------------

Inside the block, the eight banks are clocked early against clk_core's
other sinks by a scheduled offset of -100 ps, to give the bank inputs their
hold time. The flat measurement of section 3.1 built them at -108.5 to
-103.5 ps at SS, within the 15 ps tolerance. At FF they are built at -57.6
to -53.2 ps, up to 46.8 ps later than the schedule and beyond its
tolerance. The tolerance is stated at SS, and the measurement reports the
FF offsets without judging them. Hold at the bank inputs is timed at every
corner, and the release run's flat timing met hold at FF with +8.1 ps
(section 6.5). The clock schedule (*Kereru-DCMP clock schedule*), sections
1 and 2, gives the definition and the figures. The offsets need nothing of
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
                              counters in clk_core are kept.
``rst_core_n``   clk_core     Drops ``fin_tready`` first, then resets the core
                              logic through a seven-stage pipeline.
                              ``cmd_ready`` and ``hst_tvalid`` are low, and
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
    cycles.
2   ``rst_core_n`` stays low for at least two           specification,
    clk_core cycles, so that clk_flash cannot miss      section 6.3
    it.
3   Two ``rst_flash_n`` pulses less than 3 clk_flash    interface, section 5.1
    cycles apart, or so close that clk_core sees
    them as one, give one flash abort, and no
    command is taken between them.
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
reset. In the release run, the run ``reset_core`` (seed 4) judged 11 core
resets on the RTL and on both netlists, and the smallest lead was 3.41 ns.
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
48        top, registers                1       261          clk_fab
49 to 54  top, ingress FIFO             6       449          clk_flash
55 to 71  top, core logic               17      436 or 437   clk_core
========  ============================  ======  ===========  ===============

Each lane has six chains of 540 and six of 541 flops, and the top's clk_core
chains are fourteen of 436 and three of 437, so the block holds 36,314 scan
flops. The release run shifted every chain on the final netlists of both
levels. The test enable of every clock gate is ``scan_en``, so gated
registers shift too.

``scan_en`` is static in each mode. It is held at 0 in ``func`` and at 1 in
``shift``, and the constraints time it on clk_core alone. It arrives at
its port within the shift budget of section 3.4 and must settle at every
flop within the same cycle. That settling is measured by timing every path
from ``scan_en`` in ``shift`` at SS with the mode's case lifted. Its
figures in the release run are listed in the following table, in ps.

=========  =========  ==============  =======
Level      Ends       Latest arrival  Spare
=========  =========  ==============  =======
dcmp_top   36,563     6,309.8         3,621.9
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
0.001 ps), and the worst slacks of all endpoints agreed with sign-off's
within 0.01 ps. OpenSTA credits no common clock path between a port's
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
``set_timing_derate`` lines must be applied to the block's instance. With
them, the model of the hand-off run lies within 1.8 ps of flat timing on
the handed-off SPEF at each of the 2,768 figures compared (692 ports, both
modes, SS and FF), against a limit of 2 ps. It is optimistic by at most
1.70 ps on an input's setup (``scan_in[60]``) and 0.35 ps on a
port-to-port path, and pessimistic by 0.17 to 1.80 ps on every output.
``rst_flash_n`` to ``fin_tready`` is a port-to-port path, and
``rst_core_n`` ends on a crossing bound.

No port arc reaches a bank or a register file, whose timing views are
typical only, derated by 10% at every corner. The minimum period of
clk_core in the FF model is set by a path through a bank and is therefore
an estimate.

6.5 Timing of the layout
------------------------

The worst slacks of sign-off's timing check in the release run are listed
in the following table, in ps. The top is timed with the lanes through
their Liberty models.

=====  ======  ===========  ==========  ============  ===========
Mode   Corner  Top setup    Top hold    Lane setup    Lane hold
=====  ======  ===========  ==========  ============  ===========
func   SS      34.2         20.2        22.7          32.9
func   TT      184.1        12.5        219.7         19.3
func   FF      217.4        8.1         261.2         12.7
shift  SS      3,019.7      20.2        3,737.4       32.9
=====  ======  ===========  ==========  ============  ===========

In ``shift`` the setup slack is over 3.0 ns at every corner (the top's
worst, at SS, is ``rst_fab_n`` to ``ahb_hresp``), and hold equals that of
``func``. Slew and load were within their limits at every
pin in both modes and at every corner. The release run's flat timing of
the whole block, the lanes' netlists included, gave +22.7 ps of setup in
``func`` at SS (inside ``u_lane1``) and +8.1 ps of hold at FF in both
modes. That flat timing reads the kit's clock-gate views as shipped, so in
``shift`` it leaves the gated registers untimed (section 6.3), while
sign-off's timing above includes them.

The handed-off SPEF and constraints are those that sign-off timed, so a
chip that times the block on its views reads the worst slacks of the table
above (section 6.2). The models' worst register paths at SS leave clk_core
22.7 ps to spare in the lane and 34.2 ps in the top.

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
* The kit's clock-gate views as shipped. The hand-off's own check reads a
  run-time copy with the clock arc's condition removed (section 6.3).
* The gated registers in the flat timing of ``shift``. The project's flat
  timing (``make measure-top``) reads the kit's views unchanged, so OpenSTA
  leaves those registers untimed there, while sign-off times them.
* The Liberty model's hold arcs and its TT corner, which were not compared
  with flat timing, and the sinks that set the clock pins' pulse-width
  limits.
* A capture mode and test patterns. Only ``func`` and ``shift`` are
  constrained.
* Any chip-level route to the block or placement beside it, and any
  orientation other than R0.
* Release 1.1's second ERROR cycle with ``ahb_hready`` held low, in which
  the slave holds its response; no testbench run drives that case. On an
  AHB-Lite bus ``ahb_hready`` in that cycle is the slave's own
  ``ahb_hreadyout``, which is high.

8 Release 1.1
=============

Release 1.1 is commit 5b92b8b. It changes only the register slave's
response and is made as an ECO on the routed top of release 1.0.1: the
ECO adds 18 cells and 36 nets beside the register slave, removes two tie
cells and moves no existing cell. The chip sees the following changes.

* ``ahb_hreadyout`` and ``ahb_hresp`` switch. A write to ``ID``,
  ``STATUS`` or a counter register, and any access above ``DROP_EXCESS``,
  gets the two-cycle ERROR response, and ``ahb_hreadyout`` is high in every
  cycle in which ``rst_fab_n`` is low (interface, sections 6.1 and 6.2).
  Releases 1.0 and 1.0.1 held both ports constant and answered OKAY.
* ``rst_fab_n`` reaches both ports through gates alone. With the reset's
  input delay of 1.2 ns, the outputs' delay of 1.6 ns and clk_fab's
  period of 4.0 ns, the path to
  ``ahb_hreadyout`` has +348 ps of slack and the path to ``ahb_hresp``
  +220 ps at SS in ``func``. In ``shift`` the second is the top's worst
  setup path, at +3,019.7 ps. These slacks rest on ``rst_fab_n``
  arriving within 30% of clk_fab's period (section 4.1); a later reset
  reaches the bus ports late in the same cycle.
* Scan chain 48 holds 261 flops in place of 259 (section 5), so the block
  holds 36,314 scan flops and clk_fab 261 sinks. Ports, pins, outline,
  placement of every existing cell and the clock tree are those of
  release 1.0.1.
* The top's worst slacks (+34.2 ps setup at SS, +8.1 ps hold at FF), its
  drop (1.525% VDD, 1.437% VSS) and the clk_flash and clk_core figures of
  section 3 are those of release 1.0.1, but for the banks' offsets at FF,
  which move by 0.1 ps. clk_fab's figures move by at most 0.7 ps. The
  top's power is 270.61 mW, 0.01 mW lower.
* ``make handoff`` writes the ECO's top beside the lane of release 1.0.1,
  and its manifest names the ECO. The lane's views are unchanged.

The figures come from the release run at 5b92b8b (*Release 1.1: the
runs*), and the change is recorded in *Aggregator top: release 1.1 ECO,
AHB-Lite ERROR response*. Release 1.0.1's views are written by ``make
handoff HANDOFF_ECO=`` from the same build.
