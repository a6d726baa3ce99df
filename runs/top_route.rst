.. ============================================================================
.. top_route.rst : aggregator top from placement to a routed GDS
.. ============================================================================

==================================
Aggregator top: clock tree to GDS
==================================

The top ``dcmp_top`` was taken from its placed database through the clock
tree, repair at SS and FF, global and detailed routing, fill, extraction and
the KLayout merge with the make targets ``top-cts`` to ``top-gds``, on six
threads, reading the routed lane's abstract and Liberty views. The netlist
was synthesized again first, because the ingress FIFO's one-hot read was
newer than the netlist that the earlier placement had used. All figures
below are at the slow corner unless a corner is named.

1 Clock tree
============

The builder balances the top's 7,411 clk_core registers and their clock
gates from the port, with the lanes' and banks' clock pins taken off the
net while it works. A script then adds the rest of clk_core: a buffer at the
port, a trunk up the channel between ``u_lane1`` and ``u_lane2`` to the
middle of the spine, and two branches from there, one to the four lane
ports and one to the eight banks. Each branch is a chain of delay buffers,
one buffer over the west and one over the east half of its macros, and a
driver at each clock pin. The register tree hangs on a chain of its own.
Chains are padded one buffer at a time until the measured mean latency
meets its target.

The first tree hung the register tree below the spine, as the plan drew
it, and reached the registers at 566 ps, because the builder's tree for
registers spread over the whole die is 330 to 360 ps deep by itself. With
the register tree at the port, its mean fell to 321 ps after the new
placement, 60 ps before the lanes' internal mean, and the banks could not
be brought to their offset. The register tree therefore got its own chain,
padded to the lanes' port arrival plus their own mean latency of 176.5 ps
(the lane's clock report), and the lane branch is left at its shortest.

The built tree is listed in the following table (SS, placement
estimates, each sink midway between early and late arrival).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clk_core
     - clk_flash
     - clk_fab
   * - registers
     - 7,411
     - 2,693
     - 259
   * - mean latency, ps
     - 371.4
     - 300.1
     - 273.5
   * - insertion, latest register, ps
     - 415.1
     - 328.5
     - 296.1
   * - skew among registers, ps
     - 25.8
     - 8.9
     - 2.9
   * - lane ports, ps
     - 194.5 to 206.6
     - --
     - --
   * - bank offset, ps (scheduled -100)
     - -103.3 to -106.5
     - --
     - --

The lanes' internal mean is thus about 377 ps against the registers' 371
ps, and a lane adds at most 201.6 ps, so the latest lane register is about
408 ps from the port.

2 Global route
==============

The first global route of the placed top overflowed 7,202 tracks. The
congestion map put the worst edges at the mouths of the edge strip east of
``u_lane3`` and of the channel between ``u_lane0`` and ``u_lane1``, where
885 and about 300 cells had spread below the spine, and their nets turned
into it (usage 36 against a capacity of 26 at one edge). Soft blockages
over the edge strips, as over the lane channels, moved the cells into the
spine, and the overflow then lay spread over the spine's middle, at most 3
tracks over on any edge and 7,254 in all, with every layer under half used
(M6 46%). A global-route adjustment of 0.10 in place of 0.25 left 15 edges
one track over the adjusted capacity, all with free tracks, and 14 after
repair::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

The routed spine was counted from the DEF at several cuts between the lane
tops and the banks. At 180 to 250 um from the west edge 990 to 1,120 nets
cross it, with 420 to 450 M4 wires against 520 tracks and about 300 M6
wires against 390, beside 270 to 410 M2 wires of the spine's own logic. The
bank row above carries 380 to 640 M6 wires at the same cuts.

3 Detailed route and final timing
=================================

Timing was repaired at SS and FF in one session after the tree and again on
the global routes, with margins of 10 ps for setup and 8 ps for hold. The
detailed route of those global routes ended clean after seven passes, in
111 s::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 907021 um.
    Total number of vias = 620075.

The worst slack at each stage is listed in the following table, in ps, with
paths from ``scan_en`` left out, as sign-off holds that input by case
analysis. Setup is at SS, hold the worse of SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage
     - clk_core setup
     - clk_flash setup
     - hold
     - cells
   * - placement, ideal clocks
     - -0.9
     - 66.9
     - 21.0
     - 37,363
   * - tree, repaired
     - -33.4
     - -54.1
     - 4.9
     - 39,985
   * - global route, before repair
     - -65.8
     - -59.3
     - -65.1
     - 39,985
   * - global route, repaired
     - 37.8
     - 19.3
     - 8.1
     - 45,872
   * - final, extracted
     - 30.4
     - 20.6
     - 5.4
     - 45,872

The worst setup path at the end runs inside the extent tracker, from
``u_reasm.u_tracker.in_fragment`` to ``look_over`` through 38 cells. The
bank read path from ``rd_out`` to ``u_reasm.u_buf.data_q`` has 73 ps to
spare with the early bank clock, against -23 ps at placement.

Hold repair inserted 9,608 buffers (752 um2, 10.15% of the top's 7,411 um2
of standard cells), of which 5,343 end on scan inputs and 3,402 drive
further hold buffers; 987 end on data inputs and none on a bank input.
That is over the 10% budget. A second run with a hold margin of 5 ps was
meant to cut it, but its repair on global routes ended 34 ps short at FF
with 10,436 buffers, and setup fell to -263 ps on paths that the new
buffers lengthened, so it was stopped before detailed routing and the
margin went back to 8 ps.

The clock figures after routing, from a fresh extraction of the final
database, are listed in the following table. The register skew grew from
26 ps in the estimates to 61 ps on the routed tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS, extracted)
     - clk_core
     - clk_flash
     - clk_fab
   * - mean latency, ps
     - 368.2
     - 267.8
     - 241.4
   * - insertion, latest register, ps
     - 438.1
     - 296.9
     - 261.8
   * - skew among registers, ps
     - 61.0
     - 15.0
     - 3.3
   * - lane ports, ps
     - 211.4 to 217.2
     - --
     - --
   * - bank offset, ps (scheduled -100)
     - -95.1 to -101.9
     - --
     - --

With the lanes' own mean latency added to their ports, the lanes' internal
mean is about 390 ps against the registers' 368 ps, and the latest lane
register is about 419 ps from the port.

The tree buffers that the script adds were first named like their nets,
which the sign-off's netlist reader refused. The script now names them
apart. The routed database of the first run had these eight buffers
renamed by a short script in a scratch session, and was then written and
streamed again; that database is the one signed off below.

4 Sign-off
==========

A full sign-off run of the routed top (``signoff run`` with six jobs) was
started on that database. The items that it had judged by this record's
writing are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Verdict
     - Figure or cause
   * - placement, macros, grid, routing, lvs
     - pass
     - no router marker, no open or short, every supply pin on the grid
   * - antenna, parasitics, corners, power
     - pass
     - the kit has no antenna rules
   * - rtl, equiv, crossings, bench, coverage
     - pass
     - equivalence compared with ``scan_en`` at 0
   * - clocks, sdc, constrained, exceptions
     - pass
     - built tree, clock pin slew and port skew within limits
   * - slack
     - fail
     - func meets setup and hold at SS, TT and FF (worst setup 26.0 ps at
       SS, worst hold 3.5 ps at FF); shift misses setup by
       2.561 ns at SS on ``rst_core_n`` into the core reset synchronizer
       on clk_flash, whose 1 ns crossing bound counts from the 3 ns input
       delay that shift mode gives the port
   * - electrical
     - fail
     - 6 input ports meet logic with no buffer (``ahb_hsel``,
       ``ahb_hsize[1]``, ``ahb_hsize[2]``, ``ahb_htrans[1]``, ``fin_tlast``,
       ``fin_tvalid``)
   * - structure
     - fail
     - 2 constant outputs and 43 unread inputs that no allow entry lists

The IR analysis gave a drop well over the top's share on both rails::

    fail drop/VDD: 6.8409 % (at most 2), 47.9 mV at rebuffer17391 (314.901, 140.67)
    fail drop/VSS: 8.9709 % (at most 2), 62.8 mV at clkbuf_4_11_0_clk_core (314.388, 140.4)

Both worst points lie in the gap between the second and third bank pairs,
at the foot of the bank row. The spine and the bank row lose 30 to 45 mV
throughout, while the lanes' area and the north strip lose under 10 mV, so
the M9 feed points are not what limits it. The likely cause is the lower
straps over those rows, M5 and M6 at 10.8 um, twice the lane's pitch, with
M7 at 21.6 um. The run also loaded each lane with no power; the
configuration now gives each lane its own run's 40.82 mW, so the true drop
is higher still.

DRC runs on 219 of the die's 1,092 windows of about 10 um and had finished
46 of them after 35 minutes. Beside the stock classes these show 6,379
markers without a rule name, GCUT.AUX.1 (85), M4.S.2 (54), M4.W.5 (44),
M5.W.5 (20), V1.M2.EN.2 (19), M3.A.1 (5), M7.W.5 (2) and one each of M2.S.6,
M2.S.2 and M2.A.1. The first of them lie at the banks' pin edges and bottom
edges (y of 139 to 153 um). None has been looked at further.

The gate-level simulation of the final netlist and the mutants passed.
DRC (94 of 219 windows after 48 minutes), levels and record had not ended
when this record was written, and the run was left going.

5 Run times
===========

The stage times on six threads are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Time, s
     - Peak memory, GB
   * - floorplan, scan swap, placement
     - 59
     - 0.9
   * - clock tree and repair
     - 30
     - 1.2
   * - global route and repair
     - 738
     - 3.0
   * - detailed route
     - 111
     - 2.6
   * - fill, extraction, final
     - 9
     - 1.2
   * - GDS merge
     - 21
     - 0.8

Of the global route stage, 675 s are repair_design on the global routes.

6 Open items
============

The following items failed or were not checked:

* hold buffers take 10.15% of the top's cell area, over the 10% budget;
* static drop is 6.84% on VDD and 8.97% on VSS against 2.0%, with the
  lanes still unloaded; a denser grid below M7 has not been tried;
* six input ports reach logic with no buffer (electrical), which an ECO
  on the routed top or port buffering at placement would mend;
* shift mode misses setup on ``rst_core_n`` into the core reset
  synchronizer, a matter of the constraints;
* DRC, levels and the record had no verdict at this record's writing;
* the routed top was not timed flat with the lanes, and the clock skew
  across the hierarchy was not measured here;
* a rebuild of the signed-off database from the landing commit, with the
  tree buffers named by the script, was not run.
