.. ============================================================================
.. lane_route.rst : decoder lane from placement to a signed-off route
.. ============================================================================

=================================
Decoder lane: clock tree to GDS
=================================

The decoder lane was taken from its placed database through the clock tree,
global and detailed routing, a hold ECO on the extracted route, fill, GDS and
the top's views, with the layout make targets ``lane-cts`` to ``lane-views``
at commit 7114bce, on six threads. A full sign-off run of the result, with
no pending row left for the lane, ended::

    SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

1 Clock tree
============

The tree is built from LVT buffers (x4 to x16) with a skew limit of 40 ps,
and clock wires are estimated on M4 and M5, where they are routed. A first
tree of RVT buffers reached the registers at 252 to 268 ps at the slow
corner, too close to the lane's 280 ps, and the LVT tree took 198 to 212 ps
with 324 buffers in place of 439. The SDC is read again once the tree
stands, so that the port budgets count from the tree's mean arrival, and
setup and hold are then repaired at SS and FF in one session.

The history banks' clock pins are sinks of the register tree and balanced
with the flops. Placed timing left the bank read paths 248 ps of setup slack
and the write paths 377 ps, and at FF only 22 of the 324 timed bank inputs
missed hold, by 8 ps at most, so no offset was scheduled. The lane has no
intentional clock offset.

The clock figures of the final database, from its extraction, are listed in
the following table. Insertion is the latest late arrival at a sink, with
derates; skew and latency take each sink midway between early and late.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, ps (limit 280 at SS)
     - 201.6
     - 147.9
     - 120.8
   * - mean latency, ps
     - 176.5
     - 129.2
     - 103.7
   * - skew, ps (limit 80 at SS)
     - 14.1
     - 11.2
     - 13.4
   * - history bank clock pins, ps
     - 175.1 to 176.4
     - 128.5 to 130.1
     - 103.0 to 104.7
   * - clock pin slew, ps (limit 60 at TT)
     - 38.9
     - 27.8
     - 24.5

Sign-off measured a mean latency of 174.5 ps at SS, a skew of 13.6 ps, port
registers within 5.7 ps of the mean and a clock pin slew of 27.2 ps at TT.

2 Hold buffers
==============

Hold repair pads every scan link whose slack lies under the margin, so the
margin sets the buffer count. On the first tree, margins of 5, 8, 10 and
15 ps took 1,752, 1,883, 2,675 and over 4,537 buffers (the last stopped at
its buffer limit). The flow repairs with 8 ps after the tree and on global
routes. The hold buffers of the final database and the thresholds are
listed in the following table, against the standard-cell area without
banks, taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final database
     - Limit
   * - hold buffers
     - 2,909 cells, 230.0 um2, 5.42%
     - under 8%
   * - SLVT cells
     - 705 of 24,240, 2.91%
     - at most 35%

3 Port buffers
==============

Sign-off wants a buffer between every switching port and the logic, and the
placement had none. Placement now buffers the ports (297 inputs and 89
outputs) ahead of its repair, which the lane's budget of 370 ps inside
allows for.

4 Route short at a bank pin
===========================

Global routing ended without overflow: 13 gcell edges used part of the 25%
kept back on each layer, and the tightest area reached 103% of what detailed
routing can fill. The first detailed route left two violations at one pin::

    violation type: Short
      srcs: net:VDD net:net3506
      bbox = (60.9600, 15.6480) - (60.9850, 15.6720) on Layer M4

The net is a hold buffer in the pin channel that drives ``wdata_in[27]`` of
``u_hist_bank2`` and ``u_hist_bank3``. That pin of bank 2 lies level with an
M4 supply bar that starts 24 nm inside the bank, and the router reached it
by a via from M5 over the bank's edge, whose enclosure fell on the bar. The
same short came back after the net's wire, and then the wires of all bank 2
pins within 1.5 um, were removed and routed again, and with the net routed
first. M5 now keeps off a strip of two tracks (0.096 um) over each bank's
pin edge, so every bank pin is entered on M4 from outside, and the route
closes with no violation.

5 Hold at sign-off and the ECO
==============================

The first full sign-off run, on the route before the ECO, passed every
check, with hold at FF 0.4 ps from failing::

    Startpoint: scan_in[0] (input port clocked by clk_core)
    Endpoint: u_out_fifo.lout_data[23]$_DFFE_PP_
    0.0004   slack (MET)

Global-route estimates read the shortest hold paths about 7 ps better than
extraction. The ECO stage extracts the detailed route, repairs hold to 8 ps
on those wires with every other cell locked, takes up the wires of the 928
nets that meet a new or resized cell and routes them again in place. It
added 464 buffers and left no violation, and sign-off then read hold at
9.4 ps. Flat timing at the top reads hold inside a block 4 to 6 ps worse,
which this margin covers.

6 Results
=========

The stages' figures before and after the changes are listed in the
following table. Slacks are the worst of the session's corners (SS alone up
to placement), on estimated wires up to the ECO and extracted after it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Stage
     - Setup, ps
     - Hold, ps
     - Area, um2
     - Note
   * - placement
     - 50.4
     - 14.3
     - 5,105
     - ideal clock, SS
   * - tree, before repair
     - 22.5
     - -30.3
     - 5,185
     -
   * - tree, after repair
     - 31.3
     - 8.1
     - 5,342
     - 1,929 hold buffers
   * - global route, after repair
     - 72.0
     - 9.3
     - 5,386
     - no overflow, 516 hold buffers
   * - detailed route, extracted
     - 85.4
     - 1.9
     - 5,386
     - 0 violations
   * - ECO and fill, extracted
     - 85.1
     - 9.6
     - 5,420
     - 464 hold buffers
   * - sign-off, first run
     - 93.1
     - 0.4
     - 4,209.6 cells
     - before the ECO
   * - sign-off, final
     - 93.1
     - 9.4
     - 4,243.4 cells
     - every check passes

Areas up to the ECO are the design's, banks included; sign-off counts cells
alone. The stages from the tree to GDS took about 80 s, detailed routing the
longest at 17 s and 1.1 GB, and a sign-off run 17 to 19 minutes and 5.0 GB.

The picture below is the lane's final GDS as the clean sign-off build at
1bbdca1 laid it out again with the same figures, drawn by ``make
picture-lane-routed`` with cells in grey over the M4 (blue) and M5 (yellow)
wires and the four history banks outlined in white along the south edge.

.. image:: ../doc/img/lane_routed.png
   :alt: Routed decoder lane, cells over M4 and M5, history banks outlined

7 Not checked
==============

The bank paths rest on the banks' typical-only model with a 10% derate, so
their slacks are estimates. The DRC deck ran on 36 of the lane's 108 windows
of 10 um. The top has not yet been laid out with the new views, and flat
timing across the hierarchy has not been run.
