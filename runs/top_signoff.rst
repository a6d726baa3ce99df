.. ============================================================================
.. top_signoff.rst : aggregator top from the first sign-off to closure
.. ============================================================================

========================================
Aggregator top: power grid, ECO, sign-off
========================================

The first full sign-off of the routed top (record "Aggregator top: clock
tree to GDS") failed IR drop, electrical and one shift-mode crossing, and
left hold buffers at 10.15% of the top's cell area. This record covers the
changes that followed and the runs that decided them. Every layout run
went from synthesis to GDS with ``make top-gds`` on eight threads; sign-off
figures are at SS for setup and FF for hold unless a corner is named.

1 RTL changes
=============

Two findings of the reassembly model were fixed in the RTL before the
rebuild, and the RTL was frozen with them at commit c6ae662.

* R20: two ``rst_flash_n`` pulses that clk_core sees as one gave one flash
  abort, and a command taken between them waited for ever in dispatch.
  ``cmd_ready`` is now low, and ``cmd_valid`` kept from the command queue,
  while clk_core sees the flash reset. The model run without the hold
  fails on its liveness property, the run with it passes, and the top
  bench's ``reset_flash`` run now has two close pulses with a command
  offered between them; with the hold removed from a copy of the RTL, the
  bench stops on a command taken in the window and on dispatch hanging.
* R21: the ingress write side had about 0.25 ns to drop ``fin_tready``
  before the core logic entered reset. The core reset pipeline is seven
  stages instead of five, which leaves about 2.25 ns, more than a clk_flash
  cycle. No timing check holds this margin.

2 DRC markers of the first run
==============================

The first run's DRC, which covers 219 of the die's 1,092 windows, was
stopped with 96 of them done. The markers outside the stock rules were read
again against the windows that held them, with a short script in a scratch
folder. Nearly all of them (GCUT.AUX.1, M4.W.5, M5.W.5, V1.M2.EN.2, M3.A.1
and the rest) lie in the 0.6 um margin that each window takes whole around
itself, where a gate cut or a wire stands without the gate or neighbour that
lies just outside the margin, and none touches its own window. The 64 M4.S.2
markers that do lie in their windows are 24 nm gaps between a bank's signal
pins and its own M4 supply bars, which the kit's abstract draws that close;
they lie inside the bank's pin area, which sign-off leaves out. The full run
below gives sign-off's own count.

3 Power grid
============

Each lane draws 40.82 mW (its own run's figure) and each bank the
specification's 8 mW, so the top's grid carries about 271 mW. The drop
for each grid is listed in the following table. "Sign-off" is
``signoff run --only power,ir`` on the routed top; "own" is a scratch
analysis that lays the candidate grid on a saved layout and solves it
with the same feed points and layer resistances, used only to compare
grids.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 16 14 24 16

   * - M5
     - M6
     - M7
     - M8, M9
     - Source
     - Worst drop VDD / VSS
     - Where
   * - 10.8
     - 10.8
     - 21.6
     - 1.6 at 43.2
     - sign-off
     - 6.84% / 8.97%, lanes unloaded
     - bank row
   * - 5.4
     - 5.4
     - 10.8
     - 2.0 at 10.8
     - own
     - 2.10% / 1.38%
     - bank row gaps
   * - 2.7
     - 10.8
     - 10.8
     - 2.0 at 10.8
     - sign-off
     - 2.68% / 2.49%
     - lanes
   * - 2.7
     - 10.8
     - 5.4
     - 2.0 at 5.4
     - own
     - 1.87% / 1.41%
     - lanes
   * - 2.7
     - 10.8
     - 5.4
     - 1.7 at 5.4
     - sign-off
     - 1.52% / 1.43%
     - lanes

Pitches are in um. The first change went after the bank row: the rows
beside the banks end up to 5 um from the nearest M5 strap, because the
core grid's straps stop short of each bank's halo, and clock and repair
buffers crowd there. M5 at 2.7 um keeps every row end within 1.4 um of a
strap, and the bank row fell under 10 mV. The drop then sat at the lanes:
sign-off draws each lane's current through the M6 to M7 vias on a line
near the lane's centre, so the M7 straps over the lane and the M8 and M9
mesh above carry all 58 mA from there. M7, M8 and M9 at 5.4 um bring it
under the share. M8 and M9 straps 2 um wide at 0.7 um spacing left 241
spacing markers after detailed routing, since straps of 1 um and wider
need 1 um on those layers, so they are 1.7 um wide at 1 um.

The feed points (``signoff/bumps.py``) stand for 16 um bump pads on a
43.2 by 60 um grid for each rail. In the first grids the VSS pads sat on a
single strap; each pad is now centred on a strap of its rail and feeds the
three straps under it.

4 Clock tree and hold buffers
=============================

The tree builder's skew bound went from 40 to 20 ps. The registers' skew
at FF fell from 54 to 31 ps and at SS from 61 to 44 ps, and the hold
buffers, most of which sat on scan links between a gated and a free
branch, from 10.15% to 9.28% of the top's cell area before any ECO.

5 ECO on the detailed route
===========================

The first route with the new settings met hold but missed setup by 12 ps
on the flow's figures and by 5.9 ps at sign-off, on ``hst_tready`` into
``u_packer.g_lane[0].credit``, whose input budget counts from a register
on a late gated branch. A scripted ECO stage (``top-eco``) extracts the
route, repairs setup with ``scan_en`` held low and then hold, legalizes
only the cells that it changed and routes their nets again. Its rounds are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Round
     - Setup after, flow
     - Hold buffers added
     - Sign-off setup
     - Sign-off hold
   * - cells locked, hold margin 8, ``scan_en`` free
     - -11.2
     - 1,042
     - --
     - --
   * - cells locked, hold margin 5, ``scan_en`` low
     - -11.2
     - 547
     - --
     - --
   * - changed cells free, hold margin 2
     - +8.0
     - 114
     - +16.2
     - +3.9

With every cell locked, setup repair could only size cells in place and
gained under 1 ps; with ``scan_en`` free it spent its passes on the scan
enable tree, whose 1 ns bound it cannot meet. Freed, it sized 15 cells
(10 of them to a faster threshold) and met the margin. Hold margins of 8
and 5 ps padded hundreds of ends that sign-off already read at 5.7 ps.

6 Sign-off of the rebuilt top
=============================

The top was rebuilt from synthesis at 0878c13 (the RTL of c6ae662) and
signed off in full with eight jobs, after the lane's own full run on its
unchanged GDS had passed again. Every check passed; the run ended in
SIGNOFF FAIL only because the pending list still held rows for ir, drc,
slack, electrical and levels, under which nothing failed any more, and
the record was open because the top had no row in ``runs/signoff.csv``.
The main figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - setup, func, SS / FF
     - +6.2 / +193.9 ps
     - >= 0
   * - hold, func and shift, SS / FF
     - +22.5 / +0.4 ps
     - >= 0
   * - setup, shift, SS
     - +3,806 ps
     - >= 0
   * - static drop, VDD / VSS
     - 1.52% / 1.43% (10.7 and 10.0 mV, at the lanes)
     - 2.0%
   * - worst drop at a cell, VDD / VSS
     - 5.9 / 5.2 mV
     - --
   * - power, func workload
     - 271.1 mW
     - --
   * - DRC markers outside the stock rules
     - 0 in 219 of 1,092 windows
     - 0
   * - cells after synthesis
     - 24,250
     - --
   * - timed endpoints, exceptions
     - 48,984, 9 (1,560 endpoints)
     - --

The signed-off hold at FF is narrow, +0.4 ps from
``u_packer.g_lane[3].g_slot[0].g_word[0].word[51]`` into the scan input of
the next word register, a scan link between two packer words. Flat timing
across the hierarchy (``make measure-top``, the lanes' own SPEF read at
each copy) gives the same +0.4 ps and +5.7 ps of setup at SS. The
mutants left two survivors of 30 (packer round-robin start, parser state
bit) and one control survivor of 20, ``u_reset.u_sync_core_rst.stage2``
stuck at 1: the ingress write side then never sees the core reset itself,
but the read side's flush request still drops ``fin_tready``, so no port
shows it. That reading is not proven, and no test catches the mutant.

The project's measurements on this run (``make measure-top``) pass:
insertion 430.8 ps from the block port to the top's registers and 175.7 to
178.2 ps within each lane; skew across the hierarchy 43.1 ps, 13.4 to
13.5 ps within each lane, 13.4 ps on clk_flash and 3.6 ps on clk_fab; the
banks built at -101.4 to -103.0 ps against the scheduled -100 ps; hold
buffers 8.82% of the top's cell area; SLVT 7.01% of the top's cells and
4.20% of the design's; 11.88 um channels. The IR share step needs the
run's report and was run on the recorded run: 2.30% on VDD and 1.86% on
VSS for a lane's cells through both levels, against 3%.

The pending rows were then removed and the full run repeated with
``--record`` at a8a8055 on the same layout. It gave the same figures,
wrote them to ``runs/signoff.csv`` and ended in SIGNOFF PASS (29 checks;
frozen, antenna, rebuilt, faults and record not applicable)::

    PASS  drc          3 of 3 items passed, 3646 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage of the top's RTL is 97.9% of lines and 95.4% of branches. The
recorded run took 63 minutes with eight jobs beside a CI run, the DRC
most of it.

7 Open items
============

* The hold slack at FF is +0.4 ps at sign-off, with no margin for the
  difference between extraction and silicon that a later ECO might want.
* The flush margin of R21 is held by the pipeline's length, not by a
  timing check.
* The control mutant on the core reset synchronizer into clk_flash
  survives, and no test was added for it.
