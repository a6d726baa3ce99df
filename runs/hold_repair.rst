.. ============================================================================
.. hold_repair.rst : hold repair at its cause, and the placed size
.. ============================================================================

==========================================================
Both levels: hold repair at its cause, and the placed size
==========================================================

The layout signed off at 1bbdca1 carried 8,456 hold buffers at the top and
2,909 in each lane, and its top held +0.4 ps of hold at FF on a scan link
between two packer words. This record gives the cause, the changes made to
the flow at 7508f94 and 36ec9ba, the runs that decided them, and the
figures before and after. The RTL change of c38992a (the ingress take
level) went into the same top runs.

1 Cause
=======

The hold buffers of the 1bbdca1 layout were traced back from every scan
flop's SI pin to the flop that drives it, and each link was classed by the
two flops' clock branches, the clock gate or port net that drives their
clock pins. The result is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Link
     - Top links
     - Top buffers
     - Lane links
     - Lane buffers
   * - same branch
     - 2,446
     - 62
     - 2,121
     - 18
   * - two gated branches
     - 7,155
     - 6,624
     - 4,014
     - 1,886
   * - gated and free branch
     - 740
     - 609
     - 339
     - 113
   * - scan port
     - 24
     - 4
     - 12
     - 29

The chains followed position alone, so a chain crossed between branches at
almost every step, and every crossing meets the skew between the two
branches with no logic between Q and SI. Of the top's hold buffers, 7,299
stood on SI pins and 5,665 of them drove the pin directly.

The top's setup repair had a second cause of its own. The flow left
``scan_en`` free, so every scan flop's SE pin ended on a 1 ns bound that no
mode times (sign-off holds ``scan_en`` at 0 in func and at 1 in shift). On
the global routes 3,024 ends failed, every one on an SE pin, with the worst
at -315 ps, and repair took each pass on them and sized every cell of the
top while they failed.

2 Changes
=========

The changes below went into the flow in the order of the runs in section 3.

- The scan chains take each column one clock branch at a time, from the
  port edge outward by the branches' mean height, each branch walked along
  y from the end nearer the last flop (7508f94).
- Setup repair, and timing-driven placement, hold ``scan_en`` at 0 as the
  func mode does. Hold repair leaves it free, so that the shift paths are
  held, and may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67``,
  which give about 1.8 times the delay of a ``BUFx2`` for their area at FF.
- ``scan_en`` settling is now timed by ``measure-lane`` and
  ``measure-top`` in shift at SS with the mode's case lifted, since neither
  sign-off nor repair times its tree any more.
- The lane aims setup 20 ps ahead (10 before), because its detailed route
  read the copier-to-CRC paths 10 ps below their global routes once repair
  stopped at its margin.
- The top's ``rst_core_n`` pin moves from the centre channel to the west
  strip. It feeds the clk_flash synchronizer beside the ingress FIFO under
  the 1 ns crossing bound, which counts the port's budget from the mean
  clk_core arrival, and from the centre its wire missed by 37 to 87 ps on
  the global routes and had the whole top resized.
- On the top's global routes the repair of slew and load is left out, and
  setup repair changes only the cells of failing paths.
- The top's regions are declared as what they held after the scan swap,
  the clock gates of the ingress FIFO, the packer and the register mirror.

3 Runs
======

Each top run below was judged at its global routes, the flow's estimate,
with ``scan_en`` paths left out. The lane's runs took two minutes each and
the top's 9 to 13 minutes to the global routes, and 2 minutes with the
repair of slew and load left out.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Top run
     - Cells
     - Setup
     - Hold buffers
     - Finding
   * - 1bbdca1
     - 43,701
     - 10.1
     - 7,755
     - the layout before
   * - chains by branch, repair with ``scan_en`` held
     - 41,088
     - 6.1
     - 2,730
     - ``rst_core_n`` to its clk_flash synchronizer failed and the top
       was resized for it: 5,458 cells, 2,301 buffers, then 2,053 hold
       buffers, mostly on D pins
   * - ``rst_core_n`` west
     - 39,417
     - 8.1
     - 3,403
     - the repair of slew and load ran 681 s and was undone for want of
       room in the rows; a few late bank reads had every cell sized, and
       hold repair then added 2,747 buffers where 59 had sufficed
   * - no slew repair on global routes, setup on failing paths only
     - 41,151
     - 17.0
     - 1,891
     - routed clean after the ECO, taken to sign-off
   * - regions holding the registers too (placement and tree only)
     - 43,228
     - 47.2
     - 894
     - at the tree, 5,400 more cells than without and 53 ps of register
       skew against 22 ps, so the registers stay out of the regions

Two further runs to the tree looked at the clk_core tree's depth, which grew
from 7 to 9 levels at 1bbdca1 to 10 to 12. With the old chain order it was
10 to 12 as well, and with timing-driven placement left free 9 to 11, so
neither change made it deeper; the tree builder's result moves with the
placement from run to run. The latest register now sees the clock at
462.9 ps against 430.8 ps, within the 600 ps cap (``make measure-top``
in ``make signoff`` at 2427a65).

4 Before and after
==================

The figures of both layouts are listed in the following table. Those
before come from ``make signoff`` at 1bbdca1 and those after from ``make
signoff`` at 2427a65, which built the layout of 36ec9ba again, in each case
from the full sign-off runs and the measurement steps. The scan wire and
the links between clock branches were read at placement in the working
checkout's builds of the same settings. Hold buffers are counted by name
in the final DEF, and their share is that of the level's standard-cell
area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Top before
     - Top after
     - Lane before
     - Lane after
   * - hold buffers
     - 8,456
     - 1,905
     - 2,909
     - 928
   * - hold buffer area, um2
     - 659.5
     - 114.8
     - 230.0
     - 64.6
   * - hold buffer share
     - 8.82%
     - 1.67%
     - 5.42%
     - 1.58%
   * - hold at FF, func, ps
     - 0.4
     - 8.1
     - 9.4
     - 12.7
   * - hold at FF, shift, ps
     - 9.5
     - 8.1
     - 10.4
     - 12.7
   * - setup at SS, ps
     - 6.2
     - 34.2
     - 93.1
     - 22.7
   * - scan wire at placement, mm
     - 62.8
     - 87.4
     - 20.3
     - 28.8
   * - links between clock branches
     - 7,895
     - 535
     - 4,353
     - 230
   * - placed cells
     - 44,402
     - 41,165
     - 24,240
     - 22,190

The scan wire is the half-perimeter of every SI net at placement. It grows
by about a third, because a chain now walks each branch in turn, and the
flops behind one gate are spread over their unit's area.

5 Placed size
=============

``make census-top`` and ``make census-lane`` count the final databases'
cells by kind and the stage that added them. Taps, fill and decap, the
banks and the lanes are left out. The counts of the layout after the
changes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Kind
     - Top before
     - Top after
     - Top stage
     - Lane after
     - Lane stage
   * - synthesized
     - 24,153
     - 24,237
     - --
     - 18,384
     - --
   * - repair buffers
     - 10,089
     - 13,342
     - placement
     - 1,608
     - placement
   * - repair logic
     - 106
     - 30
     - placement
     - 266
     - placement
   * - port buffers
     - 399
     - 450
     - placement
     - 386
     - placement
   * - clock tree
     - 1,196
     - 1,198
     - tree
     - 362
     - tree
   * - hold buffers
     - 8,456
     - 1,905
     - tree, global route, ECO
     - 928
     - tree, global route, ECO
   * - tie cells
     - 3
     - 3
     - placement
     - 256
     - placement
   * - placed cells
     - 44,402
     - 41,165
     -
     - 22,190
     -

At the top the repair on the global routes is now the hold repair alone
(1,449 buffers), against 2,854 hold buffers and 5,653 resized cells before.
The placement's 13,342 buffers are the largest share of the growth. Traced
to the cells that they drive, 1,418 feed the banks' write data, about 2,000
stand behind the banks' read outputs, 1,100 feed the lanes' read-bus pins,
891 form the ``scan_en`` tree and 300 the scan inputs, and 4,314 drive only
further buffers. They follow from the bank row's 390 um width: each write
data bit reaches all eight banks, each read bit comes back from all eight,
and the read bus runs the width of the spine to four lanes. They were not
reduced further.

6 Not checked
=============

- The hold buffers' FF figures of the regions run and the two tree-depth
  runs were not routed.
- The placement's buffers were counted by the cells that they drive, not
  by the limit (slew, load or wire length) that each mended.
