.. ============================================================================
.. release_1.0.rst : runs of release 1.0
.. ============================================================================

======================
Release 1.0: the runs
======================

Release 1.0 is commit 2427a65. The repository holds no tag for it. Its
layouts are those of 36ec9ba, rebuilt from a clean checkout. Later commits change only the
README, the documents in ``doc/`` and the run records in ``runs/``, and
they give the figures of the runs below.

1 Bars
======

Each release bar was run at 2427a65 in one clean clone beside the project,
whose ``build/`` was an empty folder at the start. The bars and their
results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bar
     - Time
     - Result
   * - ``make signoff``
     - 2 h 28 min
     - ``10 passed, 0 failed``; SIGNOFF PASS at both levels (lane 29 checks, top 30)
   * - ``signoff run signoff/dcmp_lane.toml --release``
     - 19 min 19 s
     - SIGNOFF PASS, 29 checks, release bars included
   * - ``signoff run signoff/dcmp_top.toml --release``
     - 1 h 22 min
     - SIGNOFF PASS, 30 checks, release bars included (DRC 4,741 s of it)
   * - ``make handoff``
     - 1 min 43 s
     - 30 files and a manifest, 12 of 12 constraint files checked alone; ``make handoff-compare`` (25 s) put the top's model within -1.54 to +1.79 ps of flat timing at 690 ports, and ``make handoff-bad`` (13 s) failed on both bad inputs as it must
   * - ``make ci`` (``.ci/run``, empty HOME, separate clone)
     - 17 min 23 s
     - 12 passed, 0 failed

``make ci`` passed again, 12 of 12 in 15 min 49 s, at 70baf48, the
README's commit after the release, whose changes since 2427a65 are
documents and run records only. ``signoff/pending`` is empty at 2427a65. The ``--release`` runs used six
jobs, with ``--out build/release/LEVEL``. The lane's ran beside the top's
layout, and the top's beside the top's measurements.

2 Last lines
============

``make signoff`` ended with::

    PASS top-measure (2157 s, log build/signoff-steps/top-measure.log)
    PASS top-scan (26 s, log build/signoff-steps/top-scan.log)
    PASS top-xcheck (7 s, log build/signoff-steps/top-xcheck.log)
    10 passed, 0 failed

The lane's release run ended with::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run ended with::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Checks outside sign-off
=========================

The flush take check ran on the RTL of 2427a65 in the same clone. ``make
bench-flush`` passed both reset runs (16 of 16 clear-state exits judged
in ``reset_core``, 4 of 4 in ``reset_flash``), and ``make
bench-flush-cut``, whose copy leaves the clear state one cycle after
entering it, failed both on the check as it must::

    ERROR 4567.6 ns: ingress clear state left before the write side took the flush request
    ERROR 1368.6 ns: ingress clear state left before the write side took the flush request

4 Open at release
=================

* The top's 13,342 repair buffers from placement, which follow from the
  bank row's width (the record "Both levels: hold repair at its cause, and
  the placed size", section 5). The top's own placed cells are 41,165
  against the estimate of 18,000.
* The flush take check runs only in ``make bench-flush``, not in the
  sign-off bench, and it does not catch the take level's removal, since
  the release then still has 7.25 ns of margin.
* The surviving mutants: top 24 and lane 9 and 23, read against the RTL and found to reach no port ("Both levels: make signoff from a clean checkout", section 4).
* Sign-off's DRC deck ran on 36 of the lane's 108 windows and on 219 of the top's 1,092.
* The banks and register files have a typical timing view only, derated
  by 10% at every corner, so the figures that rest on them are estimates.
* The hand-off's SPEF, the top's Liberty model and the reference arrivals
  in its SDC files come from the layout tool's extraction, not from
  sign-off's. On the handed-off SPEF the lane's worst setup at SS is
  9.9 ps, against 22.7 ps on sign-off's extraction, and the SDC reference
  arrivals lie up to 7.9 ps below sign-off's mean arrivals ("Hand-off views
  of both levels", section 2). The lane's two extractions have the same
  nets, and the layout tool's carries 10% more capacitance (28.69 pF in
  all, against 26.10 pF) and 2% less resistance. Both read the same
  extraction rules. The layout tool gave 28.69 pF again from the final
  database with and without a process corner defined, so the difference
  lies in the two extractors, and the cause inside them was not traced.
  More capacitance is pessimistic for setup and can be optimistic for hold
  at the block's ports. Flat hold at FF on sign-off's extraction is
  +8.1 ps.
* The top's power settings count each lane at 40.82 mW, from an earlier
  lane run. The release lane draws 40.89 mW, so the top's power and drop
  leave out 0.28 mW in all.
* The top's sign-off reads the lanes through their Liberty views, whose
  minimum period of clk_core leaves 9.5 ps at SS. Flat timing of the whole
  block on sign-off's extraction gives +22.7 ps of setup.
* ``tools/handoff.mk`` prints a make warning about mixed implicit and
  normal rules on every call of the top's views. It stops nothing.
