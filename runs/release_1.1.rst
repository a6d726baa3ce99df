.. ============================================================================
.. release_1.1.rst : runs of release 1.1
.. ============================================================================

======================
Release 1.1: the runs
======================

Release 1.1 is commit 5b92b8b. It adds the AHB-Lite two-cycle ERROR
response to the register slave (interface specification, section 6) as a
functional ECO on the routed top of release 1.0.1 ("Aggregator top:
release 1.1 ECO, AHB-Lite ERROR response"). Since release 1.0.1:

* The RTL and testbench changes are patches in ``eco/``, which make applies
  to copies of the frozen sources under ``build/eco/``. The frozen RTL,
  testbenches and layout scripts of release 1.0.1 are unchanged, so that
  make rebuilds 1.0.1's routed top, on which the ECO stage runs.
* The ECO stage (``flow/eco/ahb_error.tcl``) adds 18 cells beside the
  register slave, removes the two tie cells that held ``ahb_hreadyout``
  and ``ahb_hresp``, stitches the two new flops into chain 48, routes the
  36 touched nets and moves no existing cell.
* The ECO has its own sign-off configuration (``signoff/dcmp_top_eco.toml``)
  with the top's locked limits, a frozen table that starts from 1.0.1's
  routed top, and goals on the cells and nets that the change needs.
* ``make signoff`` runs the ECO's layout, benches, whole sign-off run,
  the top's measurements, scan shift and power-up on the ECO after the
  two levels of 1.0.1; ``make handoff`` writes the ECO's top beside the
  lane of 1.0.1, and ``make ci`` runs the ECO's benches.

The lane is that of release 1.0.1, and so is every existing cell and wire
of the top outside the 36 touched nets.

1 Bars
======

Each release bar was run at 5b92b8b in one clean clone beside the project,
whose ``build/`` was an empty folder at the start, with ``make ci`` in a
second clone beside it. ``make signoff`` ran each sign-off with
``--release`` (``SIGNOFF_RUN_ARGS=--release``), so its three sign-off runs
are the release runs of the lane, of 1.0.1's top that the ECO starts from,
and of the ECO's top. The bars and their results are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff SIGNOFF_RUN_ARGS=--release``
     - 3 h 46 min 13 s
     - ``16 passed, 0 failed``; SIGNOFF PASS with the release bars for the lane (29 checks in 1,049 s), 1.0.1's top (30 in 3,857 s) and the ECO's top (31 in 3,920 s, record included)
   * - ``make handoff``
     - 11 min 48 s
     - 30 files and a manifest that names the ECO; 12 of 12 constraint files agree with sign-off's reading within 0.001 ps at every port, worst slacks equal
   * - ``make handoff-compare``
     - 19 s
     - ``PASS 2768 figures within 2 ps of flat timing`` (worst -1.7 and +1.8 ps)
   * - ``make handoff-bad``
     - 2 min 7 s
     - the check failed on each of its three bad inputs, as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 16 min 3 s
     - 13 passed, 0 failed

``signoff/pending`` is empty at 5b92b8b. The ECO's release run compared
its figures with the rows of ``dcmp_top_eco`` in ``runs/signoff.csv``,
which its whole sign-off run with ``--record`` at 539d66c wrote, and the
top's and the lane's with theirs.

Two earlier attempts are not counted. The first, at 7b3f9e6, was stopped
in the lane's build after about four minutes, to add the step
``eco-measure`` (aac75ae), which measures the top's targets on the ECO's
layout. The second, at aac75ae, was stopped after about fifteen minutes, in
the lane's sign-off run, when the same step run on the main checkout's
build failed its drop check: the step named the ECO's run ``dcmp_top``,
and the check refuses the report of a run by another name. Commit 5b92b8b
names the run ``dcmp_top_eco``. The other ten measurement steps of that
run on the main checkout's build passed (36 min in all), and the drop step
passed there with the name given.

2 Last lines
============

``make signoff`` ended with::

    PASS eco-measure (1746 s, log build/signoff-steps/eco-measure.log)
    PASS eco-scan (25 s, log build/signoff-steps/eco-scan.log)
    PASS eco-xcheck (5 s, log build/signoff-steps/eco-xcheck.log)
    16 passed, 0 failed

Its three sign-off steps ran ``signoff run signoff/dcmp_lane.toml -j 6
--release``, ``signoff run signoff/dcmp_top.toml -j 6 --release`` and
``signoff run signoff/dcmp_top_eco.toml -j 6 --release``, which ended
with::

    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dcmp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run passed, among the others, ``frozen`` (7 of 7 items: 0
changes to ports, pins, pin order, outline, placement and clock tree
outside the listed exceptions, and no exception that matches no change),
``equiv`` (6 of 6), ``rtl`` (7 of 7), ``gatesim`` (24 of 24), ``bench``
(17 of 17), ``drc`` (3 of 3, 3,907 s into the run), ``goals`` (6 of 6)
and ``record`` (19 of 19). Its stage figures were cells_moved 0,
cells_added 18, cells_removed 2, cells_resized 0 and nets_rerouted 36.

The steps and their times are listed in the following table.

==============  ========  ================================================
Step            Time, s   Result
==============  ========  ================================================
lane-build      241       synthesis to GDS, abstract, views, stage 8
lane-run        1,049     SIGNOFF PASS, 29 checks, release bars
lane-measure    259       10 of 10 steps pass
lane-scan       8         12 chains shifted
lane-xcheck     5         0 unknown control outputs
top-build       432       synthesis to GDS, stage 8 (1.0.1's top)
top-run         3,857     SIGNOFF PASS, 30 checks, release bars
top-measure     1,810     11 of 11 steps pass on 1.0.1's top
top-scan        27        72 chains shifted on 1.0.1's top
top-xcheck      5         0 unknown control outputs on 1.0.1's top
eco-build       158       ECO stage, GDS, extraction, patched bench
eco-bench       24        12 of 12 runs pass; ``ahb_error`` fails on 1.0.1
eco-run         3,920     SIGNOFF PASS, 31 checks, release bars
eco-measure     1,746     11 of 11 steps pass on the ECO's top
eco-scan        25        72 chains shifted, chain 48 at 261 flops
eco-xcheck      5         0 errors in 1,480 clk_core cycles
==============  ========  ================================================

The ECO's figures of the release run: setup +34.2 ps at SS and hold
+8.1 ps at FF in both modes, setup in ``shift`` +3,019.7 ps at SS at
``ahb_hresp``; ``rst_fab_n`` to ``ahb_hreadyout`` +347.6 ps and to
``ahb_hresp`` +219.7 ps at SS in ``func`` (``timing/func/SS/sta.tsv``);
power 270.61 mW; drop 1.525% on VDD and 1.437% on VSS, and with the
lane's 2.341% and 2.075% against 3%; 41,181 placed cells of the top's
own, 129,941 in the block; top SLVT share 6.21%; ``scan_en`` settles with
+3,621.9 ps at 36,563 ends. The clock figures of the ECO's top equal those
of 1.0.1's but for clk_fab, which has 261 sinks with a mean insertion of
293.2 ps and a skew of 2.6 ps at SS (192.8 ps and 3.3 ps at FF), and for
the banks' offsets at FF, built at -57.6 to -53.2 ps (46.8 ps off the
schedule, reported as beyond the tolerance stated at SS, as at 1.0.1).

The ECO's layout in the release clone equals the one of the main
checkout's build that the ECO's record describes: the final DEF and the
netlist of the ECO, and the final DEF of 1.0.1's top and of the lane, are
equal byte for byte in the two builds.

``make handoff`` wrote the manifest with::

    The top is the ECO of release 1.1 (signoff/dcmp_top_eco.toml), built from
    build/eco/pnr on the release's routed top.

Its twelve constraint checks ended with ``PASS dcmp_top func slow: 1474
setup and hold slacks of the ports within 1 ps of sign-off's reading
without the common-path credit`` and the like; the largest port difference
at either level was 0.001 ps. ``make handoff-compare`` ended with ``PASS
2768 figures within 2 ps of flat timing``; the model is optimistic by at
most 1.7 ps (``scan_in[60]``, input setup) and pessimistic by at most
1.8 ps (``scan_out[32]``), and the new port-to-port arc to ``ahb_hresp``
lies within +0.2 ps. ``make handoff-bad`` printed, among its lines::

    FAIL setup lout_credit: 180.501 ps signed off, 175.501 ps handed off (-5.000 ps)
    FAIL line 1187 of the file holds 'source'
    FAIL setup lout_data[0]: 204.150 ps signed off, 201.673 ps handed off (-2.477 ps)
    handoff-bad: the check failed on all three bad inputs, as it must

The third line is the layout tool's SPEF read in place of the handed-off
one.

3 Open at release
=================

* Release 1.1's second ERROR cycle with ``ahb_hready`` held low, in which
  ``resp_second`` holds, is not exercised by any testbench run.
* The slews at the ECO's new cells were read once after the release run,
  at SS in ``func`` only (worst 238.6 ps against 320 ps; the ECO's record,
  section 9); the reading is not a step of make.
* The open items of release 1.0.1 stand ("Release 1.0.1: the runs",
  section 3): the banks' offsets at FF, the kit's clock-gate views, the
  layout tool's timer and extraction, the top's placement buffers, the
  flush take check outside the sign-off bench, the three surviving
  mutants, the DRC windows, the typical-only bank views, and the model's
  hold arcs and TT corner.
* ``make ci`` ran at 5b92b8b (13 of 13). Later commits change only the
  README, ``doc/`` and ``runs/``.
