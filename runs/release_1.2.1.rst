.. ============================================================================
.. release_1.2.1.rst : runs of release 1.2.1
.. ============================================================================

========================
Release 1.2.1: the runs
========================

Release 1.2.1 is commit d30e3a3. It mends three faults of the top's
resets and lays the top out again from the mended RTL ("Aggregator top:
command and host ports through a core reset, counter reads after
rst_fab_n"). Since release 1.2:

* ``cmd_ready`` and ``hst_tvalid`` close from the cycle after the first
  clk_core edge that samples ``rst_core_n`` low until the core logic has
  left reset, and the command queue and packer see only what the ports
  showed (5e7c782).
* The counter and status mirrors keep their values through ``rst_fab_n``
  and are cleared only while it meets the core reset (5e7c782).
* The top testbench's ``reset_core`` and ``reset_fab`` runs hold a directed
  phase for each fault, and a monitor judges both ports in every run
  (0e0af6c). The four-state power-up check reads a counter and ``STATUS``
  right after ``rst_fab_n``.
* The top's clock tree aims the banks from the whole hierarchy's mean with
  a 12 ps allowance, and the routed ECO repairs input paths with a 30 ps
  margin and sizes the drivers of nets over the slew limit (91a446b).
* The interface specification gives five register-map and reset points
  that it lacked or stated wrongly (9fe0301).

The lane is that of release 1.0.1, byte for byte in its final DEF.

1 Bars
======

Each bar was run at d30e3a3 in one clean clone beside the project, whose
``build/`` was an empty folder at the start, with ``make ci`` in a second
clone. The bars and their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff SIGNOFF_RUN_ARGS=--release``
     - 1 h 11 min 43 s
     - ``11 passed, 0 failed``; SIGNOFF PASS with the release bars for the lane (29 checks in 484 s) and the top (30 in 2,130 s, record included)
   * - ``make handoff``
     - 6 min 40 s
     - 30 files and a manifest; 12 of 12 constraint files agree with sign-off's reading within 0.001 ps at every port
   * - ``make handoff-compare``
     - 16 s
     - FAIL: 2 of 8,310 figures beyond 2 ps, the late arrival at ``scan_in[57]`` at SS in both modes (-2.08 ps); late -2.08 to +1.17 ps, early -1.23 to +1.22 ps
   * - ``make handoff-compare-bad``
     - 2 s
     - the comparison failed on the raised hold check of ``ahb_hready`` (+5.21 ps), as it must
   * - ``make handoff-bad``
     - 1 min 18 s
     - the check failed on each of its three bad inputs, as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 11 min 55 s
     - 12 passed, 0 failed

The final DEF of each level in the release clone equals that of the main
checkout's build byte for byte. The top's run compared its figures with
the rows of ``dcmp_top`` in ``runs/signoff.csv``, written by a whole top
run with ``--record`` on the same layout (committed as d30e3a3).
``signoff/pending`` is empty. The failed comparison is open: its cause was
not traced, and mending it needs a new layout and release run, which this
release did not make.

2 Last lines
============

``make signoff`` ended with::

    PASS top-measure (1109 s, log build/signoff-steps/top-measure.log)
    PASS top-scan (12 s, log build/signoff-steps/top-scan.log)
    PASS top-xcheck (2 s, log build/signoff-steps/top-xcheck.log)
    11 passed, 0 failed

and its two sign-off steps with::

    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its other steps took: lane-build 102 s, lane-measure 199 s, lane-scan 4 s,
lane-xcheck 1 s, top-build 250 s, top-census 9 s (6,008 placement buffers
within 6,671).

3 Figures
=========

The top's figures of the release run: setup +40.4 ps at SS and hold
+7.9 ps at FF in both modes; cell area 6,535.1 um2 (goal at most 6,865.6)
and power 268.98 mW (goal at most 270.6); wire 897,492 um; drop 1.521% on
VDD and 1.437% on VSS; 2,399 hold buffers (2.29%); SLVT 3.19%; clk_core
latest arrival 455.5 ps at SS and skew across the hierarchy 65.8 ps;
banks at -100.1 to -94.0 ps at SS and -56.8 to -51.7 ps at FF (reported,
48.3 ps off); flat timing +22.7 ps of setup at SS and +7.9 ps of hold at
FF, every register end timed; hold at FF from the bank pairs to the read
bus register +181.1 to +260.1 ps; ``scan_en`` settles with +5,498.9 ps;
72 chains and 36,317 scan flops shifted; mutants 29 of 30 and 20 of 20;
coverage 97.9% of lines and 95.4% of branches. The lane's figures equal
those of release 1.2.

4 Not run, or open
==================

* ``make handoff-compare`` failed on 2 of 8,310 figures (above).
* The faults' directed phases extend two of the bench's twelve runs,
  sign-off's limit, and the 12-cycle command phase was shown to fail on
  release 1.2's RTL only on a copy of the bench without the earlier
  phases.
* The banks' allowance and the ECO's input margin rest on one layout's
  drift each.
* The banks' offsets at FF are 48.3 ps off the schedule; the tolerance is
  stated at SS.
* Sign-off's DRC deck ran on 219 of the top's 1,092 windows and 36 of the
  lane's 108.
* The banks' and register files' timing views are typical only, so the
  figures that rest on them are estimates.
* Release 1.2's build from its own commit was not repeated in this
  release.
