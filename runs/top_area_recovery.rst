.. ============================================================================
.. top_area_recovery.rst : top repair buffers, their cause and targets
.. ============================================================================

=======================================================
Aggregator top: repair buffers, their cause and targets
=======================================================

Release 1.1's top placed 41,181 cells of its own from about 24,300
synthesized, and 13,342 of them were repair buffers from placement. Release
1.2 recovers that area and power with a new top floorplan. This record
gives the count of those buffers by the limit that each one mended and by
the net that it serves, the causes found in the layout, and a target for
each class tied to the change that shortens it. It was written before the
first change.

1 Baseline run
==============

The baseline is the top built from the RTL that holds 1.1's ERROR response
(the synthesis of 207466b) on 1.1's floorplan and flow settings: `make
synth-top`, `make top-place` and `make census-repair` in a clean clone at
207466b, with the lane of release 1.0.1. Synthesis kept 24,316 cells, 10,370
of them registers. The placed top holds 12,654 repair buffers, against the
13,342 that the census of release 1.0.1 counted on its own synthesis. The
release target stays at half of 1.1's count, at most 6,671.

The census (flow/check/repair_census.tcl) traces each buffer up to the
first driver that is no repair buffer and down to its tree's loads, and
classes the net by that driver and those loads. It then takes every repair
buffer out of a copy of the design in memory and reads which limits each
such net breaks without them: fanout (the flow's limit of 24), capacitance,
slew, and the longest wire that repair leaves unbuffered (174 um). A buffer
is put down to the first of these that its net breaks. A net that breaks
none was buffered for setup, or by slew repair for the margin that it keeps
against routing. The buffer names do not tell the limit, because slew,
capacitance and fanout repair also name their buffers as rebuffering.

The census's count of the database is given in the following table. It
matches the database's 49,076 instances, and the repair buffers by cell
type add up to the same 12,654.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Kind
     - Cells
   * - synthesized
     - 24,158
   * - repair buffer
     - 12,654
   * - repair logic (remapped or cloned gates)
     - 141
   * - port buffer
     - 408
   * - tie cell
     - 1
   * - tap
     - 11,702
   * - macro or block
     - 12
   * - total
     - 49,076

Of the repair buffers, 6,382 are BUFx3 and 2,680 BUFx2. The two smallest
sizes thus make 72% of the count.

2 Count by class and limit
==========================

The repair buffers of the baseline by net class and limit are listed in the
following table. Unit logic holds every net whose driver is a register or
gate of one unit, or whose loads lie in one unit (cells that synthesis
named anew are put in the unit of the registers that they feed), and the
reset trees.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 9 9 9

   * - Class
     - Total
     - Capaci- tance
     - Fanout
     - Setup
     - Slew
     - Slew margin
     - Wire length
   * - bank write data
     - 2,373
     - 2,366
     - 0
     - 0
     - 7
     - 0
     - 0
   * - bank read data
     - 1,806
     - 0
     - 0
     - 703
     - 0
     - 334
     - 769
   * - lane read bus
     - 1,650
     - 1,189
     - 0
     - 1
     - 460
     - 0
     - 0
   * - ``scan_en``
     - 857
     - 0
     - 857
     - 0
     - 0
     - 0
     - 0
   * - scan chain links
     - 309
     - 38
     - 0
     - 87
     - 118
     - 66
     - 0
   * - unit logic and resets
     - 4,090
     - 188
     - 943
     - 1,504
     - 1,266
     - 186
     - 3
   * - lane outputs
     - 597
     - 0
     - 0
     - 256
     - 318
     - 23
     - 0
   * - lane other inputs
     - 23
     - 0
     - 20
     - 1
     - 2
     - 0
     - 0
   * - input ports (``fin_`` 433, ``cmd_`` 67, ``ahb_`` 43, ``hst_`` 2)
     - 545
     - 0
     - 0
     - 186
     - 357
     - 2
     - 0
   * - output ports
     - 336
     - 86
     - 0
     - 157
     - 89
     - 4
     - 0
   * - bank address and control
     - 68
     - 0
     - 0
     - 60
     - 8
     - 0
     - 0
   * - total
     - 12,654
     - 3,867
     - 1,820
     - 2,955
     - 2,625
     - 615
     - 772

Within unit logic the packer has 1,553, dispatch 712, the tracker 638 and
the ingress FIFO 479.

.. figure:: ../doc/img/top_repair_1.1.png
   :width: 100%

   The baseline placed on 1.1's floorplan, with the repair buffers marked:
   write data red, read data orange, lane read bus yellow, ``scan_en`` and
   chains cyan, ports violet, lane outputs green and unit logic pink.

3 Causes
========

The placement shows the cause of most of the count. Of the 10,370 scan
flops, 8,100 stand in the 18 um columns between the bank pairs and at the
row's ends, 7 in the pin channels and only 2,261 in the spine. The spine's
ends and the north strip hold no cell. Three faults of the floorplan and
flow put them there.

1. The regions of 1.1 held only clock gates, but global placement keeps
   every cell that is not a member out of a region. The two 120 um spine
   ends and the whole north strip were thus closed to the registers, and
   the spine's middle and the columns took them.
2. A region cannot hold a unit's registers as set up, because the scan
   stage makes each flop anew to swap it for its scan twin, and the new flop
   is in no group. A trial with each unit's registers in a region showed
   them outside it, with the region empty.
3. Timing-driven global placement repairs slew and load on its way and
   keeps what it adds. Its first repair, taken while the cells are still
   bunched (overflow 0.3), added 1,200 um2, 23% of the cells' area, on
   wires that the later placement no longer has. Those buffers then stay
   and are placed like logic.

The classes with the longest nets follow from the bank row's length. The
write data register drives eight banks across 330 um, and the flop's QN
pin may drive 46 fF, so every bit is buffered for capacitance, at 9.3
buffers a bit with mainly BUFx2 and BUFx3. The 8-to-1 read select of 256
bits was spread over the columns by the cells around it, and each bank's
outputs ran to it for wire length. The bus register drives the four lanes'
read-bus pins over 350 um. ``scan_en`` reaches all 10,370 flops and the
clock gates, buffered to the flow's fanout limit of 24.

4 Changes and class targets
===========================

The changes are the following. Each class target below names the change
that shortens that class.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Change
     - Content
   * - C1
     - The scan stage moves each new scan flop into the group of the flop
       that it replaces.
   * - C2
     - Regions found by query hold each unit's registers and clock gates,
       and the logic that feeds only that unit's registers, sized at about
       half density: the ingress FIFO at the spine's west end, the packer
       at the east end, the bank input registers and the tracker in the
       middle below the bank row, dispatch's bus register at the lanes'
       edge, the command queue and register slave below the columns of
       their pins.
   * - C3
     - The bank row moves to the north edge and the north strip joins the
       spine (48.4 um). The columns between the bank pairs and at the row's
       ends are closed to cells. The ``cmd_`` and ``ahb_`` pins move to the
       north edge over the columns west and east of the middle one.
   * - C4
     - Timing-driven global placement weights the nets by slack but keeps
       none of its repairs, and repair follows the final placement.
   * - C5
     - Repair of slew, load and fanout uses buffers of BUFx4 and larger,
       which drive four times the capacitance of a BUFx2.
   * - C6
     - The read select is written as a module for one bank pair, instanced
       four times and kept as a hierarchy, each instance in a region at its
       pair's channel mouth, with a 4-input OR in the middle.
   * - C7
     - ``scan_en`` gets a tree of its own design, with its fanout set by
       the slew limit at the 10 ns shift period and the settling check.

The class targets are listed in the following table. Their sum, 5,403, is
within the release target of 6,671, which leaves 1,268 for classes that
miss their own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Class
     - Baseline
     - Target
     - Changes and reason
   * - bank write data
     - 2,373
     - 800
     - C2, C3, C5: register in the middle below the bank row, four channel
       mouths within 174 um of it, about three buffers a bit
   * - bank read data
     - 1,806
     - 600
     - C6: 256 short nets a pair into the select at its mouth, and 1,024
       from the mouths to the OR
   * - lane read bus
     - 1,650
     - 800
     - C2, C5: bus register at the lanes' edge in the middle, about three
       buffers a bit
   * - ``scan_en``
     - 857
     - 300
     - C7
   * - scan chain links
     - 309
     - 200
     - C1, C2: chains stitched by location within compact units
   * - unit logic and resets
     - 4,090
     - 1,500
     - C1, C2, C4: each unit's registers and logic together
   * - lane outputs
     - 597
     - 700
     - none shortens it: the packer moves to the east end, so the outputs
       of the west lanes run further
   * - lane other inputs
     - 23
     - 23
     - none
   * - input ports
     - 545
     - 212
     - C2, C3: ``fin_`` 433 to 100 with the ingress FIFO beside its pins;
       the others keep their count
   * - output ports
     - 336
     - 200
     - C2: the packer beside the ``hst_`` pins
   * - bank address and control
     - 68
     - 68
     - none
   * - total
     - 12,654
     - 5,403
     -

The targets are judged at placement by `make census-repair`, and the total
against the release target in `make signoff`.

5 First floorplan of release 1.2
================================

The changes C1 to C7 landed at af65c32 (C6, with its equivalence proof
against 1.1's RTL) and 8f71219 (the rest). The figures below come from the
top placed, routed and finished with the scripts and settings of 9cad8a8
in a development clone (`make top-place`, `make census-repair`, `make
top-final`), with the lane of release 1.0.1, whose layout came out of the
changed shared scripts byte-identical. `make ci` at 9cad8a8 in a fresh
clone placed the same top, passed its settings check (every unit's flops
inside its region, no cell in the columns) and, with `make census-repair`
run after it there, counted the same 6,322 repair buffers. Sign-off ran on
the routed top only in part.

The trial runs that led to it were judged at placement, each by the
census. They are listed in the following table, in order.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Repair buffers
     - Own tree buffers
     - clk_core slack, ps
   * - baseline: 1.1's floorplan and flow
     - 12,654
     - 0
     - +81.6
   * - C2, C3: new floorplan, units' regions
     - 17,244
     - 0
     - +53.5
   * - and C1: scan flops kept in their regions
     - 16,826
     - 0
     - +36.5
   * - and C4: no kept repair in global placement
     - 11,774
     - 0
     - -7.7
   * - and C5: repair from BUFx4 up
     - 9,557
     - 0
     - +14.3
   * - and C7: own trees
     - 9,054
     - 1,976 laid
     - not read
   * - and C6: pair selects at the mouths, regions at 0.3
     - 5,319
     - 2,895 laid
     - -20.6
   * - and ports buffered first, repair's cells kept in their regions
     - 6,322
     - 2,117
     - +60.7

The first runs with the units' regions showed them empty, with the
registers beside them. The scan stage had dropped every flop from its
group (cause 2 of section 3). With the regions sized at 0.45 of the cells
before the scan swap, legal placement moved cells up to 408 um and lost
about 250 ps, because repair's buffers inside a region were not members of it
and had to leave. The last two rows mend that.

The buffers of the last run by class, against the targets of section 4,
are listed in the following table. The own trees' buffers are counted with
their class, since they take the place of repair's. Setup repair took out
some of the trees' buffers, so fewer stay than were laid.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - Baseline
     - Target
     - Repair
     - Own tree
     - Sum
   * - bank write data
     - 2,373
     - 800
     - 1,374
     - 1,049
     - 2,423
   * - bank read data
     - 1,806
     - 600
     - 1,358
     - 0
     - 1,358
   * - lane read bus
     - 1,650
     - 800
     - 678
     - 722
     - 1,400
   * - ``scan_en``
     - 857
     - 300
     - 13
     - 346
     - 359
   * - scan chain links
     - 309
     - 200
     - 232
     - 0
     - 232
   * - unit logic and resets
     - 4,090
     - 1,500
     - 1,525
     - 0
     - 1,525
   * - lane outputs
     - 597
     - 700
     - 549
     - 0
     - 549
   * - lane other inputs
     - 23
     - 23
     - 20
     - 0
     - 20
   * - input ports
     - 545
     - 212
     - 235
     - 0
     - 235
   * - output ports
     - 336
     - 200
     - 323
     - 0
     - 323
   * - bank address and control
     - 68
     - 68
     - 15
     - 0
     - 15
   * - total
     - 12,654
     - 5,403
     - 6,322
     - 2,117
     - 8,439

Placement's repair alone is within the release target of 6,671, but the
buffers that placement adds, the own trees included, are 8,439, which is
not. The project counts the release target on the sum, so it is missed by
1,768. Unit logic, ``scan_en``, the lane outputs and the ports met or came
near their targets. The three long buses did not.

* Bank write data: each bank's ``wd_in`` pin may see 227 ps of slew, and
  the pins of a bit stand at one height on both sides of each pin channel,
  up to 84 um from its mouth. The tree's buffer at the mouth is not enough,
  and repair adds about one buffer for each pin in the channel (drawn red in
  the picture below). A trial with the tree's buffer at the pins' height in
  the channel, in place of the mouth, gave more (1,472 repair and 1,110
  tree buffers).
* Bank read data: the pair selects stand at the mouths as planned, and no
  cell joins two pairs, but the 1,024 nets from the mouths to the OR in the
  middle and on to the bus register at the lanes' edge still take 1,358
  buffers, for slew and its margin.
* Lane read bus: the tree's buffer beside each lane and the root buffer at
  the register are 722; repair adds 678, most for slew margin.

.. figure:: ../doc/img/top_repair_1.2.png
   :width: 100%

   The top placed with the first floorplan of release 1.2, with the buffers
   marked as in section 2. The banks stand on the north edge, the units in
   their regions along the spine, and no cell stands in the columns between
   the pairs.

The top placed and routed this way holds 37,082 cells of its own (taps,
fill and macros left out) against 41,181 in release 1.1. The flow's timer
gave clk_core +60.7 ps at placement, +24.8 ps at global route (6 tracks of
overflow) and +36.3 ps after the route and its ECO stage, with hold at
+6.4 ps and 0 routing violations. The tree and hold repair added 1,073
clock buffers and 813 hold buffers. These are the layout tool's figures.

Sign-off's groups slack, electrical and clocks were run on that routed top
(`signoff run signoff/dcmp_top.toml --only slack,electrical,clocks`, 36,
13 and 22 items, all passed, SIGNOFF PARTIAL since the rest was not run).
Their figures against release 1.1's are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - First 1.2 floorplan
     - Limit
   * - setup slack, func, SS
     - +34.2 ps
     - +61.1 ps
     - 0
   * - setup slack, shift, SS
     - +3,019.7 ps
     - +3,365.5 ps
     - 0
   * - hold slack, func and shift, FF
     - +8.1 ps
     - +6.7 ps
     - 0
   * - clk_core insertion, SS
     - see the release record
     - 372.4 ps
     - 600 ps
   * - register skew
     - see the release record
     - 49.9 ps
     - 80 ps
   * - clock slew
     - see the release record
     - 44.0 ps
     - per limits file

The other sign-off groups (DRC, power, drop, structure and the rest) and
the project's measurements were not run on this layout.

6 Second form of the placement
==============================

Three more attempts were made on the long buses after section 5, each judged
at placement by the census in development clones, from the scripts of
b507946 with the lane of release 1.0.1.

1. Chained trees. The probe of one write data bit on the first form showed
   the cause of its repair buffers: the root buffer at the register drove
   the mouths of all four pairs as a star, its wire ran past the near pairs
   to the far ones, the far mouth buffers' inputs saw 332 ps against the
   cells' 320 ps limit, and repair put a buffer beside each of them, 3.5 um
   from it. With the trees built as a chain outward on each side of the
   driver (each group's buffer drives its own pins and the next group's
   buffer), repair's buffers for slew on the write data fell from 893 to 6,
   and on the read bus from 630 to 2. But setup repair then rebuffered the
   chains, although the write data paths met by 184 ps, and the count rose
   to 9,234 (6,277 repair, 2,957 own tree). Missed.
2. Setup repair on failing paths alone (its ``-few_cells`` option). It
   changed no cell, and left clk_core at -364.6 ps with 365 failing ends.
   Rejected without a count against the target.
3. Setup repair by sizing alone (``-skip_buffering -skip_buffer_removal``),
   with the chained trees. Slew, load and fanout repair came before it
   unchanged. Sizing alone met clk_core at placement: +73.2 ps, with 5,373
   placement buffers (2,334 repair, 3,039 own tree). The same setting with
   the star trees gave 8,229 (5,190 and 3,039), at +82.8 ps, so the chains
   and the setting each take their part.

The third attempt, with the units' regions ending 0.5 um lower (section 7),
landed at b8fd73a. `make top-place` and `make census-repair REPAIR_MAX=6671`
at b8fd73a in the project's build counted 5,874 placement buffers (2,827
repair, 3,047 own tree), within the target of 6,671, with clk_core at
+59.7 ps. The settings check (`make check-top`) passed: every unit's flops
and clock gates inside its region, and no cell but port buffers in the
columns. The lane's layout came out byte-identical.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Class
     - Baseline
     - Target
     - First form
     - Second form, repair
     - Second form, sum
   * - bank write data
     - 2,373
     - 800
     - 2,423
     - 0
     - 1,280
   * - bank read data
     - 1,806
     - 600
     - 1,358
     - 1,089
     - 1,089
   * - lane read bus
     - 1,650
     - 800
     - 1,400
     - 281
     - 1,694
   * - ``scan_en``
     - 857
     - 300
     - 359
     - 13
     - 367
   * - scan chain links
     - 309
     - 200
     - 232
     - 90
     - 90
   * - unit logic and resets
     - 4,090
     - 1,500
     - 1,525
     - 810
     - 810
   * - lane outputs
     - 597
     - 700
     - 549
     - 386
     - 386
   * - lane other inputs
     - 23
     - 23
     - 20
     - 14
     - 14
   * - input ports
     - 545
     - 212
     - 235
     - 41
     - 41
   * - output ports
     - 336
     - 200
     - 323
     - 95
     - 95
   * - bank address and control
     - 68
     - 68
     - 15
     - 8
     - 8
   * - total
     - 12,654
     - 5,403
     - 8,439
     - 2,827
     - 5,874

The sum column counts the own trees' buffers with their class: 1,280 on the
write data, 1,413 on the read bus and 354 on ``scan_en``. The write data,
``scan_en`` and the unit logic are now within their class targets; the read
data and the read bus are not, and the total is within the release target
by 797.

.. figure:: ../doc/img/top_repair_1.2b.png
   :width: 100%

   The top placed with the second form at b8fd73a (`make census-repair`),
   with the buffers marked as in section 2. The pin channels hold no write
   data repair buffer now.

The flow's own figures for this layout (`make top-gds top-rcx` at b8fd73a):
clk_core +40.7 ps after the clock tree, -5.5 ps at global route and
+17.0 ps at the end, hold +6.1 ps, detailed route with 0 violations. Hold
repair added 2,262 buffers (542 after the tree, 1,720 at global route),
against 813 on the first form; their share of the area is read by sign-off.

7 Sign-off on the first form and its one failure
================================================

A full sign-off run of the top (`signoff run signoff/dcmp_top.toml`) was
made on the first form at b507946, in the project's build. DRC passed (3 of
3 items), as did the slack, electrical, clocks, routing, LVS, equivalence,
RTL, bench, scan structure and 17 other groups; the cell area was
6,540.9 um2. The placement group's legal check failed: 59 edge cells of the
columns in the two rows below the bank row stood inside the centre, command
and registers regions, whose north edge was the bank row's south edge while
the columns begin 0.5 um below it. The units' regions now end where the
columns begin, and the floorplan fails on a region that overlaps a column.
The power, drop and levels groups did not run in that run, since the lane's
sign-off report was not yet in the build, and the record check compared
release 1.1's figures, which runs/signoff.csv still holds.

8 Goals of area and power
=========================

Release 1.1's top, in its release run at 5b92b8b, read a cell area of
6,865.68 um2 and a power of 270.614 mW, with the bench workload and the
power settings that the top's sign-off configuration still holds. The goals
of release 1.2 are these figures cut to the tenth below them: cell area at
most 6,865.6 um2 and power at most 270.6 mW, so that each passes only under
1.1's figure. They stand in the top's sign-off configuration from b507946.

9 Sign-off on the second form
=============================

The lane's full sign-off run (`signoff run signoff/dcmp_lane.toml`) on its
unchanged layout passed: SIGNOFF PASS, 29 checks, setup +22.7 ps, hold
+12.7 ps, power 40.889 mW. The top's full run on the second form at
b8fd73a (`signoff run signoff/dcmp_top.toml -j 6`, 81 min, most of it
DRC) passed 25 groups, among them placement, DRC (3 of 3), slack (36 of
36), electrical, clocks, routing, LVS, equivalence, RTL, bench and
mutants: setup +32.2 ps and hold +7.4 ps over the modes and corners, cell
area 6,523.4 um2 against 1.1's 6,865.68 um2, wire length 887,410 um
against 964,910 um. Its power, drop and levels groups ended in an error,
because the lane's report was written while the top's run was under way,
so its power goal had no figure; and the record check failed because
runs/signoff.csv holds release 1.1's figures. Those groups are run again
on their own with the lane's report in place.

The power, drop and levels groups were then run with the lane's report in
place, in a full top run with ``--record`` on the build of 149aa21 (the
layout of b8fd73a, rebuilt from committed files), after the lane's own full
run on the same build (SIGNOFF PASS, 29 checks). The top's run ended::

    PASS  power        5 of 5 items passed, 405 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals read a cell area of 6,523.4 um2 (at most 6,865.6) and a power of
269.0 mW (at most 270.6). That run renewed the top's rows of
runs/signoff.csv (d0f238e). The top's measurement on the same build (`make
measure-top`) passed all 12 steps, among them the banks' offsets at SS,
the hold buffer share, the SLVT share, the drop shares, the settling of
``scan_en`` and the new step ``top-pair-hold`` (a447751), which reads hold
at FF from each bank pair to dispatch's read bus register: +232.9, +174.0,
+167.1 and +221.9 ps for pairs 0 to 3, over 256 bus ends each.

10 Two fixes before the release
===============================

The release run at d0f238e was stopped in the top's sign-off run, when the
hand-off comparison on the same layout in the project's build failed.
``make handoff-compare`` found 16 of 8,310 figures beyond its 2 ps limit,
all of them late output delays on ``scan_out`` bits 11, 40, 41 and 44 to
47 at SS and TT, where the top's model read 2.03 to 2.35 ps later than
flat timing::

    FAIL scan_out[44] func slow late: model +2.35 ps from flat, beyond 2 ps
    late: 4152 figures, model - flat from -1.73 to +2.35 ps

A timing session of the top with the lanes' views, as sign-off times it,
read ``scan_out[44]`` 2.2 ps later than flat timing, and the model agreed
with that session within 0.3 ps, so the error lay in the lane's view. The
lane's chain outputs leave on its north edge and run round the lane to the
top's south pins, a load of 20.8 fF on the lane's ``BUFx2`` output buffer.
At that load the lane's view put the output 4.6 ps later than the lane's
netlist with its extraction. Release 1.1's model stayed within the limit
on these ports (+1.80 ps at most, on ``scan_out[32]``); its nets were not
probed for the load. The top's placement now puts a buffer beside each lane pin whose net runs
to a port of the top, 48 in all, placed as ``BUFx4f`` and sized later by
repair (b4279ca). The comparison then
passed::

    late: 4152 figures, model - flat from -1.79 to +0.93 ps
    early: 4158 figures, model - flat from -1.16 to +1.32 ps
    PASS 8310 figures within 2 ps of flat timing (4152 late, 4158 early)

The placement buffers rose to 5,922 (2,827 repair, 3,095 own tree). The
clock tree and hold repair downstream changed with them: hold buffers rose
from 2,405 to 2,916, and sign-off read setup +18.7 ps and hold +3.2 ps.

The measurement of that layout (``make measure-top``) then failed its flat
timing at SS on one end, by -0.7 ps, from ``cmd_data[3]`` to
``u_reasm.u_cmd_queue.ready_q``, where sign-off read +18.7 ps. The port
budgets count from the mean clk_core arrival at the block's registers. In
flat timing that mean takes in the lanes' registers and is 396.8 ps; in
sign-off and in the flow, where the lanes are views, it is the top's own
mean, 380.1 ps. Input paths of clk_core therefore read about 17 ps less in
flat timing. The ECO on the routed database now repairs setup to a margin
of 30 ps, in place of 10 (3aacf8a). It resized cells on 48 nets and added
none, and the flow's clk_core slack rose from +12.9 to +28.8 ps. The
top's full sign-off run of that layout with ``--record`` passed every group
but levels, which failed only because the lane's GDS had been written again
from the same DEF after the lane's own run; with the lane's run repeated,
levels passed alone. Sign-off read setup +34.7 ps and hold +3.2 ps, and
``make measure-top`` passed all 12 steps, its flat timing at +15.3 ps of
setup at SS and +3.2 ps of hold at FF. ``make handoff-compare`` passed
with -1.79 to +1.32 ps.

11 Before and after
===================

The figures of release 1.1 come from its release run at 5b92b8b (*Release
1.1: the runs*). Those of release 1.2 come from the release run at 7c0f8ef
(*Release 1.2: the runs*), whose layout equals that of the project's build
of 3aacf8a; the repair classes come from ``make census-repair`` on that
build. The classes of 1.1's repair buffers are those of the baseline of
section 1, the folded RTL on 1.1's floorplan, whose total (12,654) stands
688 under the 13,342 of 1.1's own synthesis. The figures are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - placement buffers, repair and own trees
     - 13,342
     - 5,922
     - -56%
   * - bank write data
     - 2,373
     - 1,280
     - -46%
   * - bank read data
     - 1,806
     - 1,089
     - -40%
   * - lane read bus
     - 1,650
     - 1,694
     - +3%
   * - ``scan_en``
     - 857
     - 367
     - -57%
   * - scan chain links
     - 309
     - 90
     - -71%
   * - unit logic and resets
     - 4,090
     - 809
     - -80%
   * - lane outputs
     - 597
     - 432
     - -28%
   * - lane other inputs
     - 23
     - 17
     - -26%
   * - input ports
     - 545
     - 41
     - -92%
   * - output ports
     - 336
     - 95
     - -72%
   * - bank address and control
     - 68
     - 8
     - -88%
   * - placed cells of the top's own
     - 41,181
     - 34,874
     - -15%
   * - hold buffers of the top
     - 1,905 (1.67% of area)
     - 2,916 (2.79%)
     - +53%
   * - cell area of the top, um2
     - 6,865.68
     - 6,587.03
     - -4.1%
   * - power at TT, mW (the top's own cells)
     - 270.614 (20.01)
     - 269.098 (18.69)
     - -0.6% (-6.6%)
   * - wire length, um
     - 965,732
     - 886,406
     - -8.2%
   * - SLVT share of the top's cells
     - 6.21%
     - 2.74%
     - 
   * - setup, func, SS / TT / FF, ps
     - 34.2 / 184.1 / 217.4
     - 34.7 / 168.0 / 221.2
     - 
   * - hold, func, SS / TT / FF, ps
     - 20.2 / 12.5 / 8.1
     - 24.6 / 13.9 / 3.2
     - 
   * - setup, shift, SS, ps
     - 3,019.7
     - 3,444.8
     - 
   * - clk_core latest arrival, SS / FF, ps
     - 462.9 / 290.8
     - 459.6 / 287.7
     - 
   * - clk_core skew across the hierarchy, SS / FF, ps
     - 57.0 / 46.1
     - 67.6 / 46.8
     - 
   * - skew on clk_flash, SS, ps
     - 12.6
     - 24.0
     - 
   * - banks' offset at SS, scheduled -100 ps
     - -108.5 to -103.5
     - -110.2 to -103.4
     - 
   * - drop, VDD / VSS
     - 1.525% / 1.437%
     - 1.521% / 1.437%
     - 

Release 1.2's count holds 2,827 repair buffers and the 3,095 buffers of the
project's own write data, read bus and ``scan_en`` trees and of the lanes'
chain outputs, counted with their classes as in section 6. Hold in
``shift`` equals hold in ``func`` at each corner in both releases. The 1.2
slacks are sign-off's (``slack`` group); its worst setup at SS is the input
path from ``cmd_data[3]`` to ``u_reasm.u_cmd_queue.ready_q``, and its worst
hold at FF a scan link in the packer (+3.2 ps).

The power fell by 1.5 mW only, because the banks and the four lanes draw
250.4 of the 269.1 mW, and the top's own cells 18.7 mW against 20.0 mW in
1.1. The hold buffers rose by 1,011, most of them at global route. The read
bus class stays over its class target (1,694 against 800) and so does the
read data class (1,089 against 600). The read bus's buffers are now mostly
the chained tree's own (1,413), laid along the spine from dispatch's bus
register to the four lanes, and the total is within the release target.

.. figure:: ../doc/img/top_routed_1.1.png
   :width: 100%

   Release 1.1's routed top (the layout of 36ec9ba), from its GDS, as the
   README of that release showed it.

.. figure:: ../doc/img/top_routed.png
   :width: 100%

   Release 1.2's routed top from its GDS (`make picture-top-routed` on
   the build of 3aacf8a): cells in grey over the M5 (yellow), M6 (red)
   and M7 (violet) wires, with the bank row on the north edge, the spine
   below it and the four lanes in the south row outlined in white.

12 Open
=======

* The read data and read bus classes stay over their class targets, within
  the release target (section 11).
* The banks' offsets at FF are built 40.5 to 46.3 ps later than the
  schedule. The tolerance is stated at SS, where they are within it.
* Hold at FF has 3.2 ps to spare in sign-off (a scan link in the packer),
  against 8.1 ps in release 1.1.
