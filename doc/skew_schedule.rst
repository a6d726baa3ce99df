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

The offsets built in the layout of commit 36ec9ba are compared with the
schedule below, at the slow corner. The layout's clock report gives each
bank's offset against the mean latency of the top's own registers
(380.9 ps), not against every unscheduled sink of clk_core across the
hierarchy as section 1 defines it. The offsets by that definition need
flat timing of both levels, which has not been run on this layout. They
are estimated here by adding the lane's own mean latency (176.2 ps over
its 6,498 sinks, the lane alone) to the arrival at each lane's clock port
(218.6 to 227.1 ps). The mean across the hierarchy then comes to 394.8 ps,
and each bank is 13.9 ps earlier than the report gives.

The scheduled and built offsets are listed in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 18 16 10

   * - Pattern
     - Scheduled
     - Built
     - Basis
     - Difference
     - Tolerance
   * - ``u_reasm.u_buf.u_bank*``
     - -100
     - -93.3 to -90.1
     - top registers
     - +6.7 to +9.9
     - 15
   * - ``u_reasm.u_buf.u_bank*``
     - -100
     - -107.2 to -104.0
     - hierarchy, estimate
     - -7.2 to -4.0
     - 15

On either basis every bank is within the 15 ps tolerance and under the
120 ps limit. At the fast corner the same report gives -44.5 to -41.9 ps,
since the whole tree is faster there.

No offset is scheduled in the lane. Its four history banks are balanced
sinks, whose clock pins are at 172.8 to 178.0 ps, or -3.4 to +1.8 ps from
the lane's mean.

3 Hold buffers
==============

The hold buffers of the layout of commit 36ec9ba are listed in the
following table, with their share of each level's standard-cell area.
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
     - 1,905
     - 114.8
     - 6,863.7
     - 1.67%
     - 10%
