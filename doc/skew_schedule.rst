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
