.. ============================================================================
.. release_1.0.1.rst : runs of release 1.0.1
.. ============================================================================

========================
Release 1.0.1: the runs
========================

Release 1.0.1 is commit c17858c. Its layouts are those of release 1.0 (the
layout of 36ec9ba), rebuilt from a clean checkout. It changes the hand-off
and the top's sign-off settings, not the design:

* Each level's SPEF is now extracted as sign-off extracts, by OpenROAD on
  the final DEF (stage 8 of the flow). The lane's timing views that the
  top's sign-off reads, the top's Liberty model and the reference arrivals
  of the stand-alone constraints are written on it, and the constraints
  are resolved and checked in OpenSTA against sign-off's reading
  ("Hand-off views of both levels").
* The clock figures are measured at FF as well as at SS (integration
  notes, section 3; clock schedule, section 2).
* The top counts each lane at 40.89 mW, at least the lane's own 40.889 mW,
  and ``make measure-top`` fails where the configured figure is below the
  lane's own.
* ``make ci`` writes the lane's views on sign-off's extraction before the
  top's early and sign-off runs start.

The repository holds no tag for either release.

1 Bars
======

Each release bar was run at c17858c in one clean clone beside the project,
whose ``build/`` was an empty folder at the start, with ``make ci`` in a
second clone beside it. The bars and their results are listed in the
following table. ``make signoff`` ran each level's sign-off with
``--release`` (``SIGNOFF_RUN_ARGS=--release``), so its two sign-off runs
are the release runs of both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff SIGNOFF_RUN_ARGS=--release``
     - 2 h 37 min 44 s
     - ``10 passed, 0 failed``; SIGNOFF PASS at both levels with the release bars (lane 29 checks in 968 s, top 30 in 5,299 s, DRC 5,288 s of it)
   * - ``make handoff``
     - 17 min 44 s
     - 30 files and a manifest; 12 of 12 constraint files agree with sign-off's reading within 0.001 ps at every port, worst slacks equal
   * - ``make handoff-compare``
     - 30 s
     - ``PASS 2760 figures within 2 ps of flat timing`` (worst -1.7 and +1.8 ps)
   * - ``make handoff-bad``
     - 3 min 11 s
     - the check failed on each of its three bad inputs, as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 16 min 51 s
     - 12 passed, 0 failed

``signoff/pending`` is empty at c17858c.

The top's sign-off record (``runs/signoff.csv``) was renewed after the
release commit, since sign-off writes a record only in a run of its own.
``signoff run signoff/dcmp_top.toml --only power,ir,record --record`` at
c17858c on the layout of 36ec9ba (16 min 21 s, four jobs) wrote the top's
power as 270.628 mW, against 270.349 mW before, and commit 1ae6f83 holds
it. Its drop was 1.525% on VDD and 1.437% on VSS. The release run's record
check compared the top's figures with the record before that commit, within
its 2% (the power rose by 0.10%).

Two earlier attempts at 8a3bf22 are not counted. The first passed
``--release --record`` to the sign-off runs, which sign-off refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), and was stopped. The second was stopped at
the top's layout when ``make ci`` at 8a3bf22 failed ``top-early``: the
lane's views on sign-off's extraction were written by the top's sign-off
step while the early run, started beside it, read them, and it found 300
packer inputs unconstrained. Commit c17858c writes those views with the
top's placement, before either run starts.

2 Last lines
============

``make signoff`` ended with::

    PASS top-measure (2271 s, log build/signoff-steps/top-measure.log)
    PASS top-scan (25 s, log build/signoff-steps/top-scan.log)
    PASS top-xcheck (4 s, log build/signoff-steps/top-xcheck.log)
    10 passed, 0 failed

Its lane step ran ``signoff run signoff/dcmp_lane.toml -j 6 --release``,
which ended with::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its top step ran ``signoff run signoff/dcmp_top.toml -j 6 --release``,
which ended with::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The steps and their times are listed in the following table.

==============  ========  ================================================
Step            Time, s   Result
==============  ========  ================================================
lane-build      219       synthesis to GDS, abstract, views, stage 8
lane-run        968       SIGNOFF PASS, 29 checks, release bars
lane-measure    300       10 of 10 steps pass, FF clock figures included
lane-scan       8         12 chains shifted
lane-xcheck     3         0 unknown control outputs
top-build       365       synthesis to GDS, stage 8
top-run         5,299     SIGNOFF PASS, 30 checks, release bars
top-measure     2,271     11 of 11 steps pass, lane power check included
top-scan        25        72 chains shifted
top-xcheck      4         0 unknown control outputs
==============  ========  ================================================

The top's figures of the release run: setup +34.2 ps at SS, hold +8.1 ps
at FF (both modes), power 270.63 mW, drop 1.525% on VDD and 1.437% on VSS,
and with the lane's 0.816% and 0.638% 2.341% and 2.075% against 3%. The
lane counted by the top, 40.89 mW, is at least the lane's own 40.889 mW
(``PASS lane power dcmp_lane: counted at 40.89 mW, at least the 40.88896
mW of its own run``). At FF the flat clock measurement gives an insertion
of 290.8 ps, skew across the hierarchy of 46.1 ps and the banks' offsets at
-57.7 to -53.2 ps against the -100 ps schedule, which it reports as
beyond the 15 ps tolerance stated at SS::

    note beyond offset u_reasm.u_buf.u_bank*: scheduled -100 ps, built -57.7 to -53.2 ps on 8 pins, worst 46.8 ps off at u_reasm.u_buf.u_bank1/clk; at most 120 ps and within 15 ps

``make handoff-bad`` printed::

    FAIL setup lout_credit: 180.501 ps signed off, 175.501 ps handed off (-5.000 ps)
    FAIL line 1187 of the file holds 'source'
    FAIL setup lout_data[0]: 204.150 ps signed off, 201.673 ps handed off (-2.477 ps)
    handoff-bad: the check failed on all three bad inputs, as it must

The third line is the layout tool's SPEF read in place of the handed-off
one. ``make handoff`` ran beside the ECO's own sign-off run of release
1.1 in the main checkout (six jobs), which explains most of its time; on
the main checkout's build the same views took 5 min 22 s.

3 Open at release
=================

* The banks' clock offsets at FF lie 46.8 ps off their -100 ps schedule
  (section 2). The requirements state the offset tolerance at SS only, and
  hold at FF is met in the flat timing of the whole block (+8.1 ps).
* The kit's clock-gate views carry a condition on the clock arc under
  which OpenSTA, sign-off's timer, passes no edge through a gate whose SE
  is held at 1. The hand-off's checks read a run-time copy without that
  condition, as sign-off's timer does. The project's flat timing in shift
  (``make measure-top``, ``make measure-lane``) reads the kit's views
  unchanged, so the gated registers are untimed there; sign-off times
  them.
* The layout tool's timer, which the flow's repair and reports use, takes
  an output's reference arrival early for ``-max`` where sign-off's timer
  takes it late, and its extraction carries 10% more capacitance than
  sign-off's. The layout was repaired on those readings and signed off on
  sign-off's.
* The top's 13,342 repair buffers from placement, which follow from the
  bank row's width (the record "Both levels: hold repair at its cause, and
  the placed size", section 5). The top's own placed cells are 41,165
  against the estimate of 18,000.
* The flush take check runs only in ``make bench-flush``, not in the
  sign-off bench, and it does not catch the take level's removal, since
  the release then still has 7.25 ns of margin.
* The surviving mutants: top 24 and lane 9 and 23, read against the RTL
  and found to reach no port ("Both levels: make signoff from a clean
  checkout", section 4).
* Sign-off's DRC deck ran on 36 of the lane's 108 windows and on 219 of the
  top's 1,092.
* The banks and register files have a typical timing view only, derated
  by 10% at every corner, so the figures that rest on them are estimates.
* The Liberty model's hold arcs and its TT corner were not compared with
  flat timing.
