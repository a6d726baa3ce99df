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

RELEASE_TABLE

``signoff/pending`` is empty at 7c0f8ef. The top's release run compared its
figures with the rows of ``dcmp_top`` in ``runs/signoff.csv``, which the
whole sign-off run of the same layout with ``--record`` wrote (7c0f8ef),
and the lane's with its rows of release 1.0.1.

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

LAST_LINES

3 Figures
=========

FIGURES

4 Not run, or open
==================

OPEN_ITEMS
