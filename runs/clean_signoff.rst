.. ============================================================================
.. clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

===============================================
Both levels: make signoff from a clean checkout
===============================================

``make signoff`` builds both levels from synthesis to GDS and runs every
sign-off step. It was run as one command in a fresh clone whose ``build/``
was an empty folder, beside the project's other work on the same machine.
This record covers the three attempts at 1bbdca1 and before, the
testbench changes made while they ran, the figures of the run that passed,
and the two runs after the hold repair of 36ec9ba (section 6).

1 Attempts
==========

The attempts are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - Clone
     - Result
   * - e9e8232
     - outside the project's parent folder
     - Stopped after the lane's sign-off. The clone had no locked limits
       beside it, so the sign-off's ``lock`` check was not applicable and
       the lane's run gave 27 checks instead of 28. The clone was moved
       beside the project so that the lock is compared.
   * - 2a12d78
     - beside the project
     - The lane passed every step. ``top-build`` stopped at the top's
       clock tree, which reads the lane's final clock report
       (``reports/final_clock_slow.rpt``). That report was made only by
       the lane's ``final`` target, which ``make signoff`` does not name,
       and the earlier builds had it from other targets.
   * - 1bbdca1
     - beside the project
     - The lane's views now include its final clock reports. Every step
       passed: ``10 passed, 0 failed``.

2 Run at 1bbdca1
================

The steps of the passing run and their times on 15 cores are listed in the
following table. The top's layout used eight threads and each full
sign-off six. The whole command took 2 h 22 min from an empty build
folder.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time, s
     - Result
   * - lane-build
     - 121
     - synthesis to GDS, abstract, three timing views, clock reports
   * - lane-run
     - 1,076
     - SIGNOFF PASS, 28 checks
   * - lane-measure
     - 288
     - 8 of 8 steps pass
   * - lane-scan
     - 9
     - 12 chains shifted, 6,486 of 6,486 scan flops
   * - lane-xcheck
     - 4
     - 0 unknown control outputs
   * - top-build
     - 934
     - synthesis to GDS
   * - top-run
     - 4,355
     - SIGNOFF PASS, 30 checks, DRC 4,343 s of it
   * - top-measure
     - 1,704
     - 8 of 8 steps pass, flat timing in both modes at SS and FF
   * - top-scan
     - 18
     - 72 chains shifted, 36,309 of 36,309 scan flops
   * - top-xcheck
     - 3
     - 0 unknown control outputs

The last lines of the two sign-off runs read::

    SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 4343 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both layouts came out as the earlier builds of the same settings. The
figures that the ``record`` check compares with ``runs/signoff.csv`` are
equal to the recorded ones at both levels, among them lane setup +93.1 ps
and hold +9.4 ps, top setup +6.2 ps at SS and hold +0.4 ps at FF, and top
power 271.1 mW. The top's static drop is 1.52% of the supply on VDD and
1.43% on VSS, as in the recorded run, and neither level has a DRC marker
outside the stock rules (the deck ran on 219 of the top's 1,092 windows and
36 of the lane's 108). The measurements repeat those of the earlier runs too,
among them clk_core insertion 430.8 ps, skew across the hierarchy 43.1 ps,
hold buffers 8.82% of the top's cell area and flat timing +5.7 ps of setup
and +0.4 ps of hold.

3 Testbench changes
===================

Three testbench changes landed while the attempts ran. Each was run with
the sign-off's ``bench``, ``coverage`` and ``mutants`` groups (``--only``,
four jobs) before the run at 1bbdca1 took it in.

* Top, ``fin_tready`` margin. The specification (section 6.2) now asks
  that ``fin_tready`` be low two clk_flash cycles before the core logic
  enters reset, one cycle for a synchronizer that resolves late and one of
  margin. The top bench judges every core reset against it, power-up
  included. The smallest margin is 3.35 ns against 2.5 ns. With the core
  reset's synchronizer into clk_flash stuck at 1, ``fin_tready`` falls only
  through the ingress flush, 1.35 to 2.35 ns ahead, and ``reset_core``
  fails; the seven-stage pipeline had kept that mutant inside the old
  check. Control mutants at the top went from 19 to 20 of 20.
* Top, round-robin start. The specification (section 4.5) now says that
  both round robins start at lane 0 after a core reset. The bench makes
  the four lanes fill their first host beat in the same cycle after every
  reset and checks that the first eight beats leave from lane 0 on. The
  packer's reset value of ``last_served`` at 2 and the dispatch's
  ``assign_ptr`` at 2 each fail ``reset_core``. Top mutants went from 28
  to 29 of 30.
* Lane, offsets at the bypass edge. Matches with offsets 25 to 48 at every
  source alignment were rare. Three runs now carry a block of all 528 such
  cases, and an expander that reads the banks only above offset 33, or a
  copier whose bypass split is one byte off either way, fails all three.
  The lane's main run and its figures are unchanged.

The groups gave the following figures.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - Level
     - Commit
     - Mutants
     - Control mutants
     - Lines / branches
   * - top
     - 2a12d78
     - 28 of 30
     - 20 of 20
     - 97.9% / 95.4%
   * - top
     - 1bbdca1 (full run)
     - 29 of 30
     - 20 of 20
     - 97.9% / 95.4%
   * - lane
     - 80ad457
     - 28 of 30
     - 20 of 20
     - 97.4% / 92.8%

The run at 1bbdca1 has the lane bench from before 80ad457. The lane's
sign-off at 80ad457 ran only the groups above and ``gatesim``, which
passed.

4 Surviving mutants
===================

Three mutants survive, one at the top and two in the lane. Each was read
against the RTL, and each lane mutant was also simulated side by side with
the unchanged lane over 720 runs with no difference at a port. That
reading is not a proof, and no test catches them.

* Top 24, the lane parser's trailer state leaves the end entry's upper 32
  bits at the window's bytes instead of zero. The expander reads only the
  low 16 bits as an offset and the low 32 as the trailer, and an end
  entry never issues a literal copy, so the bits reach no port.
* Lane 9, history bank 0 written in every unstalled cycle whose word
  register points at it. The word registers load only with a valid word,
  so the extra writes repeat the last word into its own row. A row that an
  extra write changes after a reset lies before the new block's first
  word, which no legal offset reaches.
* Lane 23, a match that ends exactly at its source word's end also reads
  the next word. No copied byte is taken from that word, and every later
  bank byte has its own read, so only the bank's power changes.

5 Open items at 1bbdca1
=======================

Both items were closed before the runs of section 6.

* The top's hold slack at FF is +0.4 ps, a scan link between two packer
  words. Closed by the chain order and repair of 36ec9ba (the record
  "Both levels: hold repair at its cause, and the placed size").
* The read side's clear state must outlast the write side's taking of the
  flush request (the second condition of review row R21). No check holds
  its margin, and no figure was computed (``signoff/pending``).
  Closed by the RTL change of c38992a, after which the read side leaves
  its clear state only on the write side's take level (specification,
  section 6.3).

6 Runs after the hold repair
============================

The runs after the layout changes of 36ec9ba are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - Clone
     - Result
   * - 38d3b68
     - beside the project
     - The lane passed its five steps and ``top-build`` passed. The run was
       cut off in the top's sign-off when the machine stopped, and its
       build folder was lost with the machine.
   * - 2427a65
     - beside the project
     - Every step passed: ``10 passed, 0 failed``.

The steps of the run at 2427a65 and their times on 15 cores are listed in
the following table. The layouts used four threads and each full sign-off
six. The lane's ``signoff run --release``, the hand-off views and CI ran
beside it on the same machine. The whole command took 2 h 28 min from an
empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Time, s
     - Result
   * - lane-build
     - 237
     - synthesis to GDS, abstract, three timing views, clock reports
   * - lane-run
     - 1,100
     - SIGNOFF PASS, 29 checks
   * - lane-measure
     - 333
     - 9 of 9 steps pass
   * - lane-scan
     - 8
     - 12 chains shifted, 6,486 of 6,486 scan flops
   * - lane-xcheck
     - 4
     - 0 unknown control outputs
   * - top-build
     - 347
     - synthesis to GDS
   * - top-run
     - 4,681
     - SIGNOFF PASS, 30 checks
   * - top-measure
     - 2,157
     - 9 of 9 steps pass, flat timing in both modes at SS and FF
   * - top-scan
     - 26
     - 72 chains shifted, 36,312 of 36,312 scan flops
   * - top-xcheck
     - 7
     - 0 unknown control outputs

The last lines of the two sign-off runs read::

    SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both layouts came out as the main checkout's builds of the same settings
(22,190 cells in the lane and 41,165 at the top). The figures that the
``record`` check compares with ``runs/signoff.csv`` are equal to the
recorded ones at both levels. Among them are lane setup +22.7 ps and hold +12.7 ps,
top setup +34.2 ps at SS and hold +8.1 ps at FF, and top power 270.35 mW.
The top's static drop is 1.52% of the supply on VDD and 1.43% on VSS, and
neither level has a DRC marker outside the stock rules (the deck ran on 219
of the top's 1,092 windows and 36 of the lane's 108). The measurements
give clk_core insertion 462.9 ps, skew across the hierarchy 57.0 ps, the
banks at -108.5 to -103.5 ps against their scheduled -100 ps, hold buffers
1.67% of the top's cell area and 1.58% of the lane's, and flat timing
+22.7 ps of setup and +8.1 ps of hold.

The mutants and coverage of this run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Level
     - Mutants
     - Control mutants
     - Lines / branches
   * - top
     - 29 of 30
     - 20 of 20
     - 97.9% / 95.4%
   * - lane
     - 28 of 30
     - 20 of 20
     - 97.4% / 92.8%

The survivors are those of section 4: top 24, and lane 9 and 23.
