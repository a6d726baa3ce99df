.. ============================================================================
.. skew_schedule.rst : scheduled clock offsets of both levels
.. ============================================================================

===========================
Kereru-DCMP clock schedule
===========================

1 Offsets
=========

The clock trees of ``dcmp_top`` and ``dcmp_lane`` are balanced, and every
register and macro clock pin is a sink of its tree. An offset is a sink
clocked apart on purpose, for example a bank clocked early against the
registers that drive it. Each offset is at most 120 ps and must be built
within 15 ps of the value below.

An offset is the sink's latency minus the mean latency of the unscheduled
sinks in its group, at the slow corner, each latency taken midway between
its early and late arrival. A lane's sink is measured in its own lane, and a
sink of the top against all unscheduled sinks of its clock across the
hierarchy. A negative offset is early.

A pattern is a Tcl glob on the full name of the sink's instance or clock
pin in the flat netlist (``u_reasm.u_buf.u_bank*`` or
``u_lane*/u_hist_bank0.u_mem/rclk``). A lane's sinks carry their instance
name, and ``u_lane*/`` covers all four copies. Sinks that a pattern matches
are left out of the skew figures.

The scheduled offsets are listed in the following table.

================================= ============= ==========================
Pattern                           Offset (ps)   Reason
================================= ============= ==========================
u_reasm.u_buf.u_bank*             -100          hold at the 2,128 bank
                                                inputs, which need 50 ps
                                                at every corner, and the
                                                read path from rd_out to
                                                u_reasm.u_buf.data_q,
                                                the longest top path at
                                                placement (-23 ps)
================================= ============= ==========================

2 Built offsets
===============

The offsets built in release 1.2.2's layout were measured by the top
measurement (``make measure-top``) of the release run (``make signoff`` at
a8fb092), by the definition of section 1, at the slow corner and again at
the fast corner. The measurement times the whole block flat, the lanes'
netlists included, on sign-off's extraction, which serves both corners.
Each bank's latency is taken against the mean of the 33,391 unscheduled
clk_core sinks across the hierarchy, which the top's registers and the
lanes' 25,976 sinks make up. That mean is 394.7 ps at SS and 245.3 ps at
FF.

The scheduled and built offsets at each corner are listed in the following
table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 16 14 16 12

   * - Pattern
     - Corner
     - Scheduled
     - Built
     - Basis
     - Difference
     - Tolerance
   * - ``u_reasm.u_buf.u_bank*``
     - SS
     - -100
     - -90.5 to -87.0
     - hierarchy, flat
     - +9.5 to +13.0
     - 15
   * - ``u_reasm.u_buf.u_bank*``
     - FF
     - -100
     - -49.1 to -46.2
     - hierarchy, flat
     - +50.9 to +53.8
     - 15

At SS every bank is within the 15 ps tolerance and under the 120 ps limit.
The worst is ``u_reasm.u_buf.u_bank0``, 13.0 ps later than the schedule.
At FF every bank is beyond the tolerance. The latest is
``u_reasm.u_buf.u_bank0``, 53.8 ps later than the schedule. The tolerance
is stated at SS, so the FF offsets are reported and not judged. Hold at the bank inputs is checked at FF by the timing of
the whole block, not by this figure. The paths from the banks' outputs to
dispatch's read bus register, which the early clock shortens, met hold at
FF with +196.3 to +265.9 ps for the four pairs in the same measurement
(its step ``top-pair-hold``).

Release 1.2.1's layout built the banks at -100.1 to -94.0 ps at SS and
-56.8 to -51.7 ps at FF, release 1.2's at -110.2 to -103.4 ps and -59.5 to
-53.7 ps, and release 1.1's at -108.5 to -103.5 ps and -57.6 to -53.2 ps.
The clock tree of releases 1.2.1 and 1.2.2 aims the banks at
their offset from the mean over every sink of the hierarchy, each lane
weighed with its sinks, and 12 ps later on placement parasitics than the
schedule. The first layout of release 1.2.1's RTL, built as release 1.2's
was, put them at -118.5 to -113.6 ps after routing, from -99.1 ps at the
tree (*Aggregator top: command and host ports through a core reset,
counter reads after rst_fab_n*, section 4).

No offset is scheduled in the lane. Its four history banks are balanced
sinks. The flow's final clock report of the build of ``make signoff`` at
c17858c (the lane is unchanged since) puts their clock pins at 172.8 to
178.0 ps at the slow corner,
or from -3.4 to +1.8 ps off the mean of its 6,498 sinks (176.2 ps), on the
layout tool's extraction.

3 Hold buffers
==============

The hold buffers of release 1.2.2's layout are listed in the following
table, with their share of each level's standard-cell area, as the cell
measurement of the release run (``make signoff`` at a8fb092) gives them.
Macros, taps and fill are left out of that area, and the top's figure
leaves out the lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 18 12 10

   * - Level
     - Hold buffers
     - Area, um2
     - Cell area, um2
     - Share
     - Limit
   * - ``dcmp_lane``
     - 928
     - 64.6
     - 4,075.8
     - 1.58%
     - 8%
   * - ``dcmp_top``
     - 3,656
     - 234.5
     - 6,605.6
     - 3.55%
     - 10%

Release 1.2.1's top held 2,399 hold buffers, 2.29% of its 6,535.1 um2,
release 1.2's 2,916, 2.79% of 6,587.0 um2, and release 1.1's 1,905, 1.67%
of 6,863.7 um2. In release 1.2.2, 1,242 came after the clock tree, 2,390
at global route and 24 in the ECO stage (``make census-top``), and 1,514
of them delay data inputs behind their pin buffers, against 684 in
release 1.2.1, since an input's own net is no longer buffered
(*Aggregator top: input pin wires and the top's timing model*).
