.. ============================================================================
.. index.rst : table of layout and sign-off runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed in the following table. The lane's
three runs are described in the record "Decoder lane: clock tree to GDS",
the top's last four in "Aggregator top: power grid, ECO, sign-off". The
lane's full sign-off was run again at 9b78c5a on its unchanged layout, with
the figures of its recorded run. The two rows of ``make signoff`` at
2a12d78 and 1bbdca1 are in the record "Both levels: make signoff from a
clean checkout". The runs from the lane at 36ec9ba on changed the scan
chains' order and the repair; they are described in the record "Both
levels: hold repair at its cause, and the placed size", and the last two
rows before the release bars, ``make signoff`` at 38d3b68 and 2427a65,
in the record of the clean checkout's runs, and the release bars of both
levels at 2427a65 in the record "Release 1.0: the runs". The runs of
release 1.0.1, at 8a3bf22 and c17858c, are described in "Release 1.0.1:
the runs", those of release 1.1's ECO in "Aggregator top: release 1.1
ECO, AHB-Lite ERROR response", and the release runs of 1.1, at 7b3f9e6,
aac75ae (both stopped) and 5b92b8b, in "Release 1.1: the runs". The
placement runs of release 1.2's top, judged by the repair census and not
listed below, and its sign-off runs are described in "Aggregator top:
repair buffers, their cause and targets", and its release runs, at
d0f238e (stopped) and 7c0f8ef, in "Release 1.2: the runs". The top's
layouts of release 1.2.1 are described in "Aggregator top: command and
host ports through a core reset, counter reads after rst_fab_n", and its
release run, at d30e3a3, in "Release 1.2.1: the runs". The top's layouts
of release 1.2.2 are described in "Aggregator top: input pin wires and
the top's timing model", and its release run, at a8fb092, in "Release
1.2.2: the runs".
Setup and hold are the worst slack over the slow and fast corners, in ps,
from sign-off where the run reached it and from the flow's last timed stage
otherwise; placement runs give the slow corner's setup with ideal clocks,
paths from ``scan_en`` left out. Overflow is that of global routing, the DRC count is the router's
violations or sign-off's DRC markers outside the stock rules, and area is
the flow's design area, banks and taps included. Sign-off's DRC deck runs
on 219 of the top's 1,092 windows and 36 of the lane's 108, so its count
covers only those windows.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 6 8 8 6 10 10 10

   * - Run
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, um2
     - Date
     - Commit
   * - lane, first route
     - detailed route, stopped
     - 29.6
     - 0
     - 8.6
     - 0
     - 2
     - 5,411
     - 2026-12-20
     - f5d404b without the M5 strip
   * - lane, strip over bank pins
     - sign-off, all checks pass
     - 93.1
     - 0
     - 0.4
     - 0
     - 0
     - 5,386
     - 2026-12-20
     - f5d404b
   * - lane, hold ECO
     - sign-off, all checks pass, recorded
     - 93.1
     - 0
     - 9.4
     - 0
     - 0
     - 5,420
     - 2026-12-20
     - 7114bce
   * - lane, placement
     - global placement, chains, repair
     - 50.4
     - 0
     - 14.3
     - --
     - --
     - 5,105
     - 2026-12-20
     - 82d7a71
   * - top, placement on routed lane views
     - global placement, chains, repair
     - -69.4
     - -132.6
     - -2.6
     - --
     - --
     - 69,104
     - 2026-12-20
     - 442142b
   * - top, one-hot ingress read
     - global placement, chains, repair
     - -9.6
     - -39.6
     - -9.5
     - --
     - --
     - 69,233
     - 2026-12-20
     - d95481d
   * - top, first global route
     - global route, stopped on overflow
     - -255.5
     - --
     - -28.7
     - 7,202
     - --
     - 69,630
     - 2026-12-20
     - f9c70fb
   * - top, edge strips blocked
     - global route, stopped on overflow
     - --
     - --
     - --
     - 7,254
     - --
     - 69,216
     - 2026-12-20
     - 1ce8be4 at adjustment 0.25
   * - top, adjustment 0.10, hold margin 8
     - final, GDS
     - 30.4
     - --
     - 5.4
     - 14
     - 0
     - 69,878
     - 2026-12-20
     - 1ce8be4, tree buffers renamed
   * - top, hold margin 5
     - global route, stopped
     - -263.3
     - --
     - -33.7
     - 22
     - --
     - 69,976
     - 2026-12-20
     - 6ef1f6a
   * - top, sign-off of the routed top
     - sign-off, partial: slack, electrical, structure and IR fail; DRC unfinished
     - 26.0
     - --
     - 3.5
     - 14
     - --
     - 69,878
     - 2026-12-20
     - dd69f3a, database of 1ce8be4 with tree buffers renamed
   * - top, grid M5 2.7, ports buffered, skew bound 20
     - final, GDS; sign-off slack, electrical and IR
     - -5.9
     - --
     - 5.7
     - --
     - 0
     - 69,921
     - 2026-12-20
     - c6ae662 with the layout settings of ccb037a in part
   * - top, ECO with changed cells free
     - final, GDS; sign-off slack and electrical
     - 16.2
     - 0
     - 3.9
     - --
     - 0
     - 69,929
     - 2026-12-20
     - c6ae662 with the layout settings of ccb037a in part
   * - top, M7 to M9 at 5.4, 2 um straps
     - detailed route, stopped on 241 M8 and M9 spacing markers
     - --
     - --
     - --
     - 27
     - 241
     - 70,165
     - 2026-12-21
     - ccb037a with 2 um straps at 0.7 um
   * - top, M7 to M9 at 5.4, 1.7 um straps
     - sign-off, full run
     - 6.2
     - 0
     - 0.4
     - 5
     - 0
     - 69,947
     - 2026-12-21
     - 0878c13
   * - top, recorded sign-off
     - sign-off, all checks pass, recorded
     - 6.2
     - 0
     - 0.4
     - 5
     - 0
     - 69,947
     - 2026-12-21
     - a8a8055, layout of 0878c13
   * - both levels, make signoff from a clean checkout
     - top clock tree, stopped on a missing lane clock report
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 2a12d78
   * - both levels, make signoff from a clean checkout
     - sign-off of both levels, all checks pass; every step passes
     - 6.2
     - 0
     - 0.4
     - 5
     - 0
     - 69,947
     - 2026-12-21
     - 1bbdca1
   * - lane, chains by clock branch, setup repair with ``scan_en`` held
     - sign-off, all checks pass, recorded
     - 22.7
     - 0
     - 12.7
     - 0
     - 0
     - 5,252
     - 2026-12-21
     - 36ec9ba
   * - top, chains by clock branch, setup repair with ``scan_en`` held
     - global route, stopped: ``rst_core_n`` to its synchronizer missed
     - 6.1
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 7508f94 with part of the settings of 36ec9ba
   * - top, ``rst_core_n`` pin on the west strip
     - global route, stopped: slew repair undone, 2,747 hold buffers
     - 8.1
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 7508f94 with part of the settings of 36ec9ba
   * - top, no slew repair on global routes, setup repair on failing paths
     - final, GDS; sign-off, all checks pass, recorded by groups
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,331
     - 2026-12-21
     - 36ec9ba, recorded at 38d3b68 and 3c77d84
   * - top, regions holding the registers too
     - clock tree, stopped: 5,400 more cells, register skew 53 ps
     - 47.2
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 36ec9ba with registers in the regions
   * - top, clock tree depth, old chain order and free placement
     - clock tree, two runs, stopped: depth 10 to 12 and 9 to 11
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 36ec9ba with each change undone
   * - top, power recorded alone
     - sign-off ``power``, failed: the bench did not build on the netlist
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 38d3b68, passed at 3c77d84 after 6c6b565
   * - lane, release bars in the working checkout
     - sign-off ``--release``, failed ``drc`` and ``lvs`` on a stale GDS
     - 22.7
     - 0
     - 12.7
     - 0
     - --
     - 5,252
     - 2026-12-21
     - working checkout before 2427a65, which mended it
   * - both levels, make signoff from a clean checkout
     - top sign-off, cut off when the machine stopped; the lane passed
     - 22.7
     - 0
     - 12.7
     - 0
     - 0
     - --
     - 2026-12-21
     - 38d3b68
   * - both levels, make signoff from a clean checkout
     - sign-off of both levels, all checks pass; every step passes
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,331
     - 2026-12-21
     - 2427a65
   * - lane, release bars
     - sign-off ``--release``, all checks pass
     - 22.7
     - 0
     - 12.7
     - 0
     - 0
     - 5,252
     - 2026-12-21
     - 2427a65, release 1.0
   * - top, release bars
     - sign-off ``--release``, all checks pass
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,331
     - 2026-12-21
     - 2427a65, release 1.0
   * - both levels, make signoff from a clean checkout
     - stopped: sign-off refuses ``--record`` beside ``--release``
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 8a3bf22
   * - both levels, make signoff from a clean checkout
     - stopped at the top's layout when ``make ci`` at the same commit failed
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 8a3bf22
   * - both levels, make signoff ``--release`` from a clean checkout
     - sign-off of both levels with the release bars, all checks pass; every step passes
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,331
     - 2026-12-21
     - c17858c, release 1.0.1
   * - top, sign-off record
     - power, drop and record, ``--record``: power 270.628 mW
     - --
     - --
     - --
     - --
     - --
     - 69,331
     - 2026-12-21
     - c17858c
   * - ECO of release 1.1, checks in parts
     - sign-off ``--only`` runs: frozen, structure, equiv, slack, electrical, routing and the rest, DRC aside
     - 34.2
     - 0
     - 8.1
     - 0
     - --
     - 69,333
     - 2026-12-21
     - 0d62f98 to c3cc951
   * - ECO of release 1.1, whole sign-off
     - sign-off of the ECO with ``--record``, all checks pass
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,333
     - 2026-12-21
     - 539d66c
   * - both levels and the ECO, make signoff ``--release`` from a clean checkout
     - stopped in the lane's build, to add the ECO's measurement step
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - 7b3f9e6
   * - both levels and the ECO, make signoff ``--release`` from a clean checkout
     - stopped in the lane's sign-off run, when the new step's drop check failed on the main build
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-21
     - aac75ae
   * - both levels and the ECO, make signoff ``--release`` from a clean checkout
     - sign-off of the lane, 1.0.1's top and the ECO with the release bars, all checks pass; every step passes
     - 34.2
     - 0
     - 8.1
     - 0
     - 0
     - 69,333
     - 2026-12-21
     - 5b92b8b, release 1.1
   * - top of release 1.2, first form, whole sign-off
     - sign-off, all groups but the legal check of placement (59 column edge cells in unit regions); power, drop and levels not run
     - --
     - --
     - --
     - 0
     - 0
     - --
     - 2026-12-22
     - b507946
   * - top of release 1.2, second form, whole sign-off
     - sign-off, 25 groups pass; power, drop and levels erred without the lane's report, record on 1.1's figures
     - 32.2
     - 0
     - 7.4
     - 0
     - 0
     - --
     - 2026-12-22
     - b8fd73a
   * - top of release 1.2, second form, sign-off record
     - sign-off with ``--record``, all checks pass (build of 149aa21)
     - 32.2
     - 0
     - 7.4
     - 0
     - 0
     - --
     - 2026-12-22
     - 149aa21
   * - both levels, make signoff ``--release`` from a clean checkout
     - stopped in the top's sign-off run, when the hand-off comparison failed on the main build (16 of 8,310 figures beyond 2 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-22
     - d0f238e
   * - top, lane chain outputs buffered, sign-off record
     - sign-off with ``--record``, all checks pass; the flat timing of ``make measure-top`` then missed by 0.7 ps
     - 18.7
     - 0
     - 3.2
     - 0
     - 0
     - 69,053
     - 2026-12-22
     - b4279ca
   * - top, ECO setup margin 30 ps, sign-off record
     - sign-off with ``--record``, all checks but levels pass (the lane's GDS written again after its run; levels passed alone after the lane's run was repeated)
     - 34.7
     - 0
     - 3.2
     - 0
     - 0
     - 69,053
     - 2026-12-22
     - 3aacf8a
   * - top of release 1.2.1, first layout, sign-off record
     - sign-off with ``--record``, all checks pass; ``make measure-top`` then failed the banks' offset (18.5 ps off) and flat setup (-11.6 ps)
     - 14.7
     - 0
     - 4.9
     - 0
     - 0
     - --
     - 2026-12-23
     - 0e0af6c
   * - top of release 1.2.1, bank target and ECO input margin
     - sign-off stopped after electrical failed on slew at 5 pins (372.4 ps); the measurement's clock and flat timing steps passed
     - --
     - --
     - --
     - 0
     - --
     - --
     - 2026-12-23
     - 0e0af6c, flow changed
   * - top of release 1.2.1, slew sizing in the ECO, sign-off record
     - sign-off with ``--record``, all checks pass; ``make measure-top`` passed all 12 steps
     - 40.4
     - 0
     - 7.9
     - 0
     - 0
     - 69,001
     - 2026-12-23
     - 91a446b
   * - both levels, make signoff ``--release`` from a clean checkout
     - 11 of 11 steps pass, SIGNOFF PASS at both levels; ``make handoff-compare`` after it failed on 2 of 8,310 figures
     - 40.4
     - 0
     - 7.9
     - 0
     - 0
     - 69,001
     - 2026-12-23
     - d30e3a3
   * - top of release 1.2.2, pin buffers moved, not joined to regions
     - placement, stopped by the input-cell check (``hst_tready``'s buffer 20.3 um from its pin)
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-23
     - 47bcd44, flow changed
   * - top of release 1.2.2, pin buffers joined to regions, not held
     - global route, stopped; the check on its database found 21 cells 12.9 to 22.2 um from their pins
     - --
     - --
     - --
     - --
     - --
     - --
     - 2026-12-23
     - 47bcd44, flow changed
   * - top of release 1.2.2, pin buffers held, sign-off record
     - sign-off with ``--record``, all checks pass but ``levels`` (the lane's GDS written again after its run), which passed alone after the lane's run was repeated
     - 48.3
     - 0
     - 6.1
     - 0
     - 0
     - 69,072
     - 2026-12-23
     - db0fdb0
   * - both levels, make signoff ``--release`` from a clean checkout
     - 11 of 11 steps pass, SIGNOFF PASS at both levels; ``make handoff-compare`` after it passed at all 8,310 figures
     - 48.3
     - 0
     - 6.1
     - 0
     - 0
     - 69,072
     - 2026-12-23
     - a8fb092
