.. ============================================================================
.. release_1.2.rst : runs of release 1.2
.. ============================================================================

======================
Release 1.2: the runs
======================

Release 1.2 is commit 7c0f8ef. It gives the top a new floorplan that
recovers the area and power of its placement buffers, and builds the top
from RTL that holds release 1.1's ERROR response ("Aggregator top: repair
buffers, their cause and targets"). Since release 1.1:

* The bank row stands on the north edge and the strip above it has joined
  the spine. Each unit's registers and clock gates have a placement region
  found by query, the columns between the bank pairs take only the north
  ports' buffers, and the ``cmd_`` and ``ahb_`` pins stand on the north
  edge between the pairs.
* The bank read select is a module for one bank pair, instanced four times
  and kept as a hierarchy, proved equal to 1.1's RTL register by register.
* The write data, read bus and ``scan_en`` nets get the project's own
  trees, and each lane's chain output a buffer beside the lane's pin.
  Setup repair at placement sizes cells and adds no buffer, and the ECO on
  the routed database repairs setup to 30 ps.
* ``make signoff`` counts the top's placement buffers in its step
  ``top-census`` and fails above 6,671. The top's sign-off configuration
  holds goals on cell area and power under 1.1's figures, and no
  constant-output allowance on ``ahb_hreadyout`` and ``ahb_hresp``.
* The ECO of release 1.1, its patches, stage, configuration and make steps
  have left the tree.
* ``make measure-top`` times the gated registers in ``shift`` and reads
  hold at FF from each bank pair to the read bus register;
  ``make handoff-compare`` covers the model's hold arcs and the TT corner.

The lane is that of release 1.0.1, byte for byte in its final DEF.

1 Bars
======

Each release bar was run at 7c0f8ef in one clean clone beside the project,
whose ``build/`` was an empty folder at the start, with ``make ci`` in a
second clone. ``make signoff`` ran each sign-off with ``--release``
(``SIGNOFF_RUN_ARGS=--release``). The bars and their results are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff SIGNOFF_RUN_ARGS=--release``
     - 1 h 13 min 53 s
     - ``11 passed, 0 failed``; SIGNOFF PASS with the release bars for the lane (29 checks in 529 s) and the top (30 in 2,134 s, record included)
   * - ``make handoff``
     - 7 min 27 s
     - 30 files and a manifest at 7c0f8ef; 12 of 12 constraint files agree with sign-off's reading within 0.001 ps at every port, worst slacks equal
   * - ``make handoff-compare``
     - 18 s
     - ``PASS 8310 figures within 2 ps of flat timing (4152 late, 4158 early)``, late -1.79 to +0.93 ps, early -1.16 to +1.32 ps
   * - ``make handoff-compare-bad``
     - 2 s
     - the comparison failed on the raised hold check of ``ahb_hready`` (+5.15 ps), as it must
   * - ``make handoff-bad``
     - 1 min 36 s
     - the check failed on each of its three bad inputs, as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 10 min 43 s
     - 12 passed, 0 failed

``make ci`` ran beside the release run's top sign-off, so both took longer
than alone; the top's ``mutants`` group ended 1,715 s into its run.

``signoff/pending`` is empty at 7c0f8ef. The top's release run compared its
figures with the rows of ``dcmp_top`` in ``runs/signoff.csv``, which a whole
sign-off run with ``--record`` on the same layout in the main checkout's
build wrote (committed as 7c0f8ef), and the lane's with its rows of release
1.0.1. The final DEF of each level in the release clone equals that of the
main checkout's build byte for byte.

An earlier attempt is not counted. It started at d0f238e and was stopped in
the top's sign-off run, after seven steps had passed (lane-build 87 s,
lane-run 480 s, lane-measure 209 s, lane-scan 6 s, lane-xcheck 2 s,
top-build 317 s, top-census 12 s), when ``make handoff-compare`` on the
same layout in the main checkout's build failed with 16 of 8,310 figures
beyond 2 ps. The fix (b4279ca) then failed the flat timing of ``make
measure-top`` by -0.7 ps on one input path, and its fix (3aacf8a) passed
every step on the main checkout's build. Both are described in section 10
of the area record. ``make ci`` passed at d0f238e (12 of 12 in 786 s).

2 Last lines
============

``make signoff`` ended with::

    PASS top-measure (1180 s, log build/signoff-steps/top-measure.log)
    PASS top-scan (13 s, log build/signoff-steps/top-scan.log)
    PASS top-xcheck (3 s, log build/signoff-steps/top-xcheck.log)
    11 passed, 0 failed

Its two sign-off steps ran ``signoff run signoff/dcmp_lane.toml -j 6
--release`` and ``signoff run signoff/dcmp_top.toml -j 6 --release``,
which ended with::

    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run passed, among the others, ``record`` (19 of 19 items),
``goals`` (4 of 4: egress, outline, cell area and power), ``levels``,
``drc`` (3 of 3) and ``mutants``. Its step ``top-census`` printed::

    repair census: 5922 placement buffers (2827 repair, 3095 own tree)
    repair census: within the 6671 allowed
    census-repair-bad: the census failed on the bound, as it must

The steps and their times are listed in the following table.

==============  ========  ================================================
Step            Time, s   Result
==============  ========  ================================================
lane-build      87        synthesis to GDS, abstract, views, stage 8
lane-run        529       SIGNOFF PASS, 29 checks, release bars
lane-measure    222       10 of 10 steps pass
lane-scan       5         12 chains shifted
lane-xcheck     2         0 unknown control outputs
top-build       249       synthesis to GDS, stage 8
top-census      9         5,922 placement buffers within 6,671
top-run         2,134     SIGNOFF PASS, 30 checks, release bars
top-measure     1,180     12 of 12 steps pass
top-scan        13        72 chains shifted
top-xcheck      3         0 errors in 1,480 clk_core cycles
==============  ========  ================================================

3 Figures
=========

The top's figures of the release run: setup +34.7 ps at SS and hold
+3.2 ps at FF in both modes (``timing/func/FF/hold.rpt``, a scan link in
the packer), setup in ``shift`` +3,444.8 ps at SS at ``ahb_hresp``; cell area
6,587.03 um2 (goal at most 6,865.6) and power 269.1 mW at TT (goal at most
270.6); wire length 886,406 um; drop 1.521% on VDD and 1.437% on VSS, and
with the lane's 2.336% and 2.076% against 3%; 5,922 placement buffers
(2,827 repair, 3,095 own trees) against 6,671; 34,874 placed cells of the
top's own and 123,634 in the block; 2,916 hold buffers (2.79% of the top's
cell area); SLVT 2.74% of the top's cells; clk_core latest arrival 459.6 ps
at SS, skew across the hierarchy 67.6 ps; banks at -110.2 to -103.4 ps at
SS against -100 ps, and -59.5 to -53.7 ps at FF (reported, 46.3 ps off);
flat timing +15.3 ps of setup at SS and +3.2 ps of hold at FF, every
register end timed and the 30,883 gated registers timed in ``shift``; hold
at FF from the bank pairs to the read bus register +165.1 to +231.6 ps;
``scan_en`` settles with +5,594.1 ps at 36,563 ends. The lane's figures
equal those of release 1.0.1.

4 Not run, or open
==================

* The read data and lane read bus classes of the top's placement buffers
  stay over their class targets (1,089 against 600, 1,694 against 800),
  within the release total.
* The banks' offsets at FF are 46.3 ps off the schedule; the tolerance is
  stated at SS.
* Hold at FF has 3.2 ps to spare at the top.
* Sign-off's DRC deck ran on 219 of the top's 1,092 windows and 36 of the
  lane's 108.
* The banks' and register files' timing views are typical only, so the
  figures that rest on them are estimates.
* Release 1.1's build from its own commit was not repeated in this
  release.
