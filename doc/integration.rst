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

Every figure below was read from the layout of commit 36ec9ba unless
another run is named. When these notes were written, that layout's
sign-off had passed its timing, electrical, testbench, size, placement,
routing, constraint and exception checks at both levels, and the lane's
power check. The top's power and the static drop are those of the
signed-off layout of commit 1bbdca1, and so are the release views whose
checks section 6 quotes.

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
Routing over it             none                    M7, by the top only
Supply pins                 M8 and M9 straps        M6 straps
Signal pins                 M4 (west, east),        M5 (north)
                            M5 (north, south)
==========================  ======================  ======================

The chip must not route over the block, since its abstract blocks every
metal layer over the whole outline. Inside, the top routes signals on M2 to
M7 and its clocks on M4 and M5, and leaves M8 and M9 to the supply. The
figures and feed points below hold for the block as drawn (R0). It may be
mirrored, but a quarter turn would put its M4 pins and M9 straps across
their layers' direction.

1.2 Pins
--------

Each signal pin is a 0.024 x 0.084 um shape on the block's edge. The pin
groups are listed in the following table, with spans measured from the
block's lower-left corner.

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

The block has one supply, VDD and VSS at 0.7 V. Its supply pins are the top's M9 straps, which run
north to south over the whole height, and the M8 straps below them, which
run west to east. Every strap is 1.7 um wide. The straps of each rail are
5.4 um apart, and the two rails alternate, so that a VDD strap lies 2.7 um
east of each VSS strap. The first M9 strap centres are at x 4.16 um (VSS)
and 6.86 um (VDD).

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
in the signed-off layout of commit 1bbdca1 is listed in the following
table.

===========  ========  ========  =====
Level        VDD drop  VSS drop  Limit
===========  ========  ========  =====
dcmp_lane    0.77%     0.42%     1.0%
dcmp_top     1.52%     1.43%     2.0%
both added   2.30%     1.86%     3.0%
===========  ========  ========  =====

The top's IR analysis loads each lane with that lane's whole power, and its
worst points lie over ``u_lane1`` (VDD) and ``u_lane3`` (VSS).

The power of each level in its functional workload run at TT is listed in
the following table, in mW. The top counts each lane at 40.82 mW, the
lane's figure of commit 1bbdca1.

===========  ==========================  =====  =========  =====================
Level        Run                         Total  Own cells  Macros
===========  ==========================  =====  =========  =====================
dcmp_lane    layout of commit 36ec9ba    40.9   6.8        34.1, register files
dcmp_top     layout of commit 1bbdca1    271.1  20.8       87.1, banks
                                                           163.3, four lanes
===========  ==========================  =====  =========  =====================

Each macro is assumed to draw a fixed figure at full rate, which the power
analysis adds to the figure of its Liberty view (about 2.9 mW a bank and
5.5 mW a register file in these workloads). The assumed figures are 8 mW
per ``fakeram7_256x256`` (64 mW in the banks) and 3 mW per
``fakeregfile_128x64`` (12 mW in each lane).

3 Clocks
========

3.1 Insertion
-------------

The block has three clock ports, which are asynchronous to each other, and
it needs no phase relation between them. The clock latencies from each port
are listed in the following table, in ps. A latency is taken midway between
the early and late arrival, and skew is the spread of those latencies. The
row inside a lane counts from the lane's own clock port.

=========================  =====  ==========  ======  ======  ==========  ======  ======
Sinks                      Count  Mean SS     Latest  Skew    Mean FF     Latest  Skew
                                              SS      SS                  FF      FF
=========================  =====  ==========  ======  ======  ==========  ======  ======
clk_core, top registers    7,415  380.9       456.3   58.8    230.4       284.5   46.9
clk_core, lane ports       4      218.6 to    --      --      134.5 to    --      --
                                  227.1                       140.9
clk_core, inside a lane    6,498  176.2       204.9   23.7    105.0       122.7   16.9
clk_flash                  2,694  237.0       264.0   11.9    148.1       166.7   13.9
clk_fab                    259    288.0       309.9   1.4     187.4       202.3   3.5
=========================  =====  ==========  ======  ======  ==========  ======  ======

A lane's registers are therefore clocked at about 395 to 403 ps at SS, the
sum of the lane's port arrival and its own mean. That sum was not timed
flat on this layout. Every input, the clock ports included, was timed with
a ``BUFx2_ASAP7_75t_R`` driving it. A weaker driver or a slower edge at a
clock port adds to every latency above.

3.2 What the chip balances
--------------------------

Every port budget counts from the mean clock arrival at the block's
registers (specification, section 8.1). The chip's clock tree must
therefore take the mean latency of each clock above as the insertion delay
of the block's clock port. The flash back end's registers must then see
clk_flash at the same chip latency as the block's registers do on average,
and the read scheduler's and the host DMA's registers must see clk_core in
the same way. The fabric's registers on the AHB-Lite port are balanced on
clk_fab alike. The hand-off constraints give the exact reference arrival
of each port at each corner (section 6.2).

3.3 Scheduled offsets
---------------------

Inside the block, the eight banks are clocked early against the top's
registers by a scheduled offset of -100 ps, to give the bank inputs their
hold time. The schedule and the built offsets are given in the clock
schedule (*Kereru-DCMP clock schedule*), sections 1 and 2. The offsets need
nothing of the chip.

3.4 Shift mode
--------------

In the ``shift`` mode all three clocks run at a 10 ns period, with the
functional mode's uncertainties (specification, section 6.1). Every port
then has 30% of that period, each scan port on its chain's clock
(section 5).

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
``rst_fab_n``    clk_fab      Returns ``CTRL`` and ``SCRATCH`` to 0. Traffic
                              runs on, and the counters in clk_core are kept.
``rst_core_n``   clk_core     Drops ``fin_tready`` first, then resets the core
                              logic through a seven-stage pipeline.
                              ``cmd_ready`` and ``hst_tvalid`` are low, and
                              every open extent and partly sent block is lost.
                              ``fin_tready`` rises only after the ingress flush.
``rst_flash_n``  clk_flash    Drops ``fin_tready`` at once, through gates alone.
                              Every open extent that is not complete returns
                              256 beats of zeros with status 3 (ingress abort).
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
    ``cmd_ready`` is low for
    a cycle after every accepted command, and from
    the flash abort until at most 7 clk_core cycles
    after ``rst_flash_n`` is released.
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
clk_flash cycles before the core logic enters reset (specification,
section 6.2). The top testbench checks it on every core reset, and the
smallest margin seen was 3.28 ns against 2.5 ns (*Kereru-DCMP plan
review*, row R21). A command accepted before clk_core has seen
``rst_flash_n``, though sent after its release, may still complete with
ingress abort.

5 Scan
======

Every flop is a scan flop on one of 72 chains, and each chain stays in one
clock domain, so no lockup latch is needed. The chains are listed in the
following table. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n.

========  ============================  ======  ===========  ===============
Bits      Chains                        Count   Flops each   Clock
========  ============================  ======  ===========  ===============
0 to 47   lane k on bits 12k to 12k+11  48      540 or 541   clk_core
48        top, registers                1       259          clk_fab
49 to 54  top, ingress FIFO             6       449          clk_flash
55 to 71  top, core logic               17      436 or 437   clk_core
========  ============================  ======  ===========  ===============

Each lane has six chains of 540 and six of 541 flops, and the top's clk_core
chains are fourteen of 436 and three of 437, so the block holds 36,312 scan
flops. The test enable of every clock gate is ``scan_en``, so gated
registers shift too.

``scan_en`` is static in each mode. It is held at 0 in ``func`` and at 1 in
``shift``, and the constraints time it on clk_core alone. It arrives at
its port within the shift budget of section 3.4 and must settle at every
flop within the same cycle. That settling is measured by timing every path
from ``scan_en`` in ``shift`` at SS with the mode's case lifted. The lane
of commit 1bbdca1 had 4,624.3 ps to spare. The top and the layout of commit
36ec9ba have not been measured.

6 Views and constraints
=======================

6.1 Views
---------

The release holds, for each level, the GDS, the LEF abstract, the netlist,
a Liberty model at SS, TT and FF (files ``_slow``, ``_typical`` and
``_fast``), a SPEF for each corner and a constraints file for each mode at
each corner. The kit has one set of extraction rules, so a level's three
SPEF files are one extraction under three names. The banks and the lanes'
register files are empty cells in the GDS, since the kit has no layout for
them. The run record *Hand-off views of both levels* describes how each
file is made and checked.

6.2 Constraints
---------------

Each file ``dcmp_top_MODE_CORNER.sdc`` holds one mode (``func`` or
``shift``) at one corner and reads no other file. Use the file of the
corner being timed, with propagated clocks. The port budgets of the
specification, section 8.1, are written in it with the reference
register's propagated arrival at that corner added, so a file must not be
used at another corner. It also holds the block's derates (0.95 early and
1.05 late on cells and nets, 0.90 and 1.10 on the banks), the crossing
bounds between the three clocks (the mode's fastest period, no hold check)
and ``scan_en`` held by the mode's case.

The files cannot carry the common-path credit that the signed-off reading
gives between a port's register and the reference register. They are
therefore more pessimistic than sign-off at some ports, by up to 56.09 ps
at the top's outputs (``hst_tdata[139]`` at SS) in the views of the layout
of commit 1bbdca1.

6.3 Liberty model
-----------------

One model serves both modes, since it was written with ``scan_en`` free.
Its delay arcs carry no derate while its setup arcs do, so the SDC's
``set_timing_derate`` lines must be applied to the block's instance. With
them, the model of the layout of commit 1bbdca1 matched flat timing within
-1.06 to +1.91 ps at each of the 690 ports timed in both views, in both
modes at SS and FF. Without them, its output delays came out up to 45 ps
short. ``rst_flash_n`` to
``fin_tready`` is a port-to-port path, and ``rst_core_n`` ends on a
crossing bound.

No port arc reaches a bank or a register file, whose timing views are
typical only, derated by 10% at every corner. The minimum period of
clk_core in the FF model is set by a path through a bank and is therefore
an estimate.

6.4 Timing of the layout
------------------------

The worst slacks of sign-off's timing check on the layout of commit 36ec9ba
are listed in the following table, in ps. The top is timed with the lanes
through their Liberty models.

=====  ======  ===========  ==========  ============  ===========
Mode   Corner  Top setup    Top hold    Lane setup    Lane hold
=====  ======  ===========  ==========  ============  ===========
func   SS      34.2         20.2        22.7          32.9
func   TT      184.1        12.5        219.7         19.3
func   FF      217.4        8.1         261.2         12.7
shift  SS      3,856.2      20.2        3,737.4       32.9
=====  ======  ===========  ==========  ============  ===========

In ``shift`` the setup slack is over 3.7 ns at every corner, and hold
equals that of ``func``. Slew and load were within their limits at every
pin in both modes and at every corner.

7 Not checked
=============

The following items were not run or not checked:

* The sign-off checks of the layout of commit 36ec9ba that had not run,
  among them DRC, LVS, IR, clocks and structure. Its release views were not
  written either.
* The top's power on the layout of commit 36ec9ba, which the partial run
  did not produce.
* Flat timing of both levels on the layout of commit 36ec9ba, and with it
  the clock skew across the hierarchy and the banks' offsets by the clock
  schedule's own definition.
* A shift simulation of the 72 chains of the layout of commit 36ec9ba. The
  last one, on the layout of commit 1bbdca1, shifted every chain.
* ``scan_en`` settling at the top, and in the lane of commit 36ec9ba.
* The banks and register files themselves. Their timing comes from a
  typical-only view with a 10% derate, their power from an assumption, and
  the GDS holds no layout of them.
* DRC on the whole die. The deck runs on 219 of the top's 1,092 windows and
  on 36 of the lane's 108.
* LVS against the netlist. The kit has no LVS deck. The sign-off check
  compares the GDS with the layout database for shorts, opens, pin labels
  and wells.
* Antenna rules, which the kit does not have.
* Dynamic drop and electromigration. The drop of section 2.3 is static.
* Glitch power. The activity comes from a simulation without delays.
* Crosstalk delay and noise, which no timing run computed. Every corner
  uses the same extraction.
* The common-path credit in the stand-alone constraints (section 6.2).
* The Liberty model's hold arcs and its TT corner, which were not compared
  with flat timing, and the sinks that set the clock pins' pulse-width
  limits.
* A capture mode and test patterns. Only ``func`` and ``shift`` are
  constrained.
* Any chip-level route to the block or placement beside it.
