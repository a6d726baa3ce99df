.. ============================================================================
.. release_1.2.2.rst : runs of release 1.2.2
.. ============================================================================

========================
Release 1.2.2: the runs
========================

Release 1.2.2 is commit a8fb092. It lays the top out again with a buffer
beside the pin of every data input, held there to the end, and a check in
the flow that fails where a cell of a data input stands more than 10 um
from its pin (1999540, db0fdb0; *Aggregator top: input pin wires and the
top's timing model*). In release 1.2.1 the top's Liberty model read the
late arrival at ``scan_in[57]`` at SS 2.08 ps early against flat timing,
beyond the 2 ps limit of ``make handoff-compare``. The RTL, testbenches,
constraints, floorplan and lane are those of release 1.2.1, and the lane
is byte for byte the same in its final DEF.

1 Bars
======

Each bar was run at a8fb092 in one clean clone beside the project, whose
``build/`` was an empty folder at the start, with ``make ci`` in a second
clone. The bars and their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff SIGNOFF_RUN_ARGS=--release``
     - 1 h 29 min 12 s
     - ``11 passed, 0 failed``; SIGNOFF PASS with the release bars for the lane (29 checks in 522 s) and the top (30 in 2,754 s, record included)
   * - ``make handoff``
     - 8 min 4 s
     - 30 files and a manifest; 12 of 12 constraint files agree with sign-off's reading within 0.001 ps at every port
   * - ``make handoff-compare``
     - 24 s
     - ``PASS 8310 figures within 2 ps of flat timing``: late -0.38 to +1.57 ps, early -1.26 to +0.62 ps; ``scan_in[57]`` +0.05 ps at SS
   * - ``make handoff-compare-bad``
     - 2 s
     - the comparison failed on the raised hold check of ``ahb_hready`` (+5.3 ps), as it must
   * - ``make handoff-bad``
     - 1 min 42 s
     - the check failed on each of its three bad inputs, as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 12 min 35 s
     - 12 passed, 0 failed

The final DEF of each level in the release clone equals that of the main
checkout's build byte for byte. The top's run compared its figures with
the rows of ``dcmp_top`` in ``runs/signoff.csv``, written by a whole top
run with ``--record`` on the same layout (committed as a8fb092).
``signoff/pending`` is empty.

2 Last lines
============

``make signoff`` ended with::

    PASS top-measure (1383 s, log build/signoff-steps/top-measure.log)
    PASS top-scan (15 s, log build/signoff-steps/top-scan.log)
    PASS top-xcheck (3 s, log build/signoff-steps/top-xcheck.log)
    11 passed, 0 failed

and its two sign-off steps with::

    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its other steps took: lane-build 94 s, lane-run 522 s, lane-measure 216 s,
lane-scan 4 s, lane-xcheck 2 s, top-build 345 s, top-census 13 s (6,044
placement buffers within 6,671), top-run 2,754 s.

3 Figures
=========

The top's figures of the release run: setup +48.3 ps at SS and hold
+6.1 ps at FF in both modes; cell area 6,605.6 um2 (goal at most 6,865.6)
and power 269.45 mW (goal at most 270.6); wire 904,275 um; drop 1.521% on
VDD and 1.438% on VSS; 3,656 hold buffers (3.55%); SLVT 2.89%; clk_core
latest arrival 453.4 ps at SS and skew across the hierarchy 75.2 ps;
banks at -90.5 to -87.0 ps at SS and -49.1 to -46.2 ps at FF (reported,
53.8 ps off); flat timing +22.7 ps of setup at SS and +6.1 ps of hold at
FF, every register end timed; hold at FF from the bank pairs to the read
bus register +196.3 to +265.9 ps; ``scan_en`` settles with +5,501.0 ps;
72 chains and 36,317 scan flops shifted; the power-up check ran 1,480 clk_core cycles with 0 errors; mutants 29 of 30 and 20 of 20; coverage 97.9% of lines and
95.4% of branches. The lane's figures equal those of release 1.2.1.

4 Not run, or open
==================

* The doubled hold buffers behind the top's data inputs (1,514 against
  684) were not traced.
* The banks' allowance and the ECO's input margin rest on one layout's
  drift each.
* The banks' offsets at FF are 53.8 ps off the schedule; the tolerance is
  stated at SS.
* Sign-off's DRC deck ran on 219 of the top's 1,092 windows and 36 of the
  lane's 108.
* The banks' and register files' timing views are typical only, so the
  figures that rest on them are estimates.
* Releases 1.2 and 1.2.1 were not rebuilt from their own commits in this
  release.
