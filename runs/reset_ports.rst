.. ============================================================================
.. reset_ports.rst : top ports through resets, and the new layout
.. ============================================================================

=====================================================================
Aggregator top: command and host ports through a core reset, counter
reads after rst_fab_n
=====================================================================

Three faults of the top's reset behaviour were mended in the RTL, the top
testbench gained a directed phase for each, and the top was laid out
again from the mended RTL. The lane is unchanged. This record gives the
faults and their cause, the testbench runs before and after the mend,
the two layout runs that missed and what was changed in the flow, and the
figures of the layout that passed.

1 Faults and cause
==================

Clock edges are clk_core edges, numbered from edge 0, the edge after which
``rst_core_n`` falls.

``cmd_ready`` was gated with the seventh stage of the core reset pipeline
(``core_rst_n``), which also resets the command queue. The port stayed
open for seven edges after ``rst_core_n`` was sampled low, so a command
taken at edges 2 to 7, or at edge 3 after a two-cycle reset had already
been released, was forgotten when the queue entered reset. Its fragments
were then dropped as unknown and no block left, and the read scheduler
waited for ever.

``hst_tvalid`` was gated with the same stage. Beats of the block that the
reset destroys were taken up to edge 7, and at power-up the port showed
the packer's unknown state until edge 7.

The register slave cleared the counter and status mirrors in clk_fab with
``rst_fab_n``, and they were loaded again only by the next snapshot of the
four-phase handshake. A read of a counter or of ``STATUS`` with its address
phase up to three clk_fab cycles after the release returned 0.

2 Mend
======

The RTL changes are in 5e7c782.

* The reset pipeline has one more flop, ``pipe_released``, which equals the
  AND of all seven stages from the first edge on. It gates ``cmd_ready``,
  ``hst_tvalid``, the command queue's ``cmd_valid`` and the packer's
  ``hst_tready``, so both ports close from the cycle after edge 1 until
  the core logic has left reset, and the queue and packer never see a
  transfer that the ports did not show. The ingress read side, which used
  the same AND, takes the flop's output.
* The mirrors keep their values through ``rst_fab_n``. They are cleared
  only while ``rst_fab_n`` is low together with ``rst_core_n``, which
  reaches clk_fab through a two-flop synchronizer (a new crossing, listed
  in the top's sign-off configuration with its reason), so that at
  power-up a read returns the counters' reset value and never unknown data.
  The interface specification, section 5.1, gives the rule that this
  needs: at power-up ``rst_fab_n`` is low for at least three clk_fab cycles
  while ``rst_core_n`` is low.

The interface specification (sections 1, 5.1 and 6) and the specification
(section 6.2) give the ports' window once: low from the cycle after
``rst_core_n`` is first sampled low until the core logic has left reset,
with a command taken at that first edge lost with the reset.

3 Testbench runs
================

The sign-off bench has twelve runs, its limit, and keeps every run and
check that it had. The directed phases were added to two of its runs
(0e0af6c), and a port monitor judges every run:

* ``reset_core`` (seed 4) sends host beats through a 2-cycle and a
  12-cycle core reset with a beat offered at every edge around the fall,
  and holds commands on the port from the fall of a 2-cycle (tag D0) and a
  12-cycle reset (tags D8 to DB), each to be served with status ok.
* ``reset_fab`` (seed 5) reads ``DROP_UNKNOWN`` (3) and ``STATUS`` (two
  slots in use) with the address phase in each of the first eight clk_fab
  cycles after a one-cycle ``rst_fab_n``.
* The monitor requires ``cmd_ready`` and ``hst_tvalid`` to be exactly 0
  from the cycle after the first edge that samples ``rst_core_n`` low
  until the seventh stage takes the release, at power-up as well.

Each phase was run on the RTL before the mend and after it. The results are
listed in the following table, with the first failing line on the RTL
before the mend.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Phase
     - Before the mend
     - After the mend
   * - commands, 2-cycle reset
     - ``cmd_ready 1 at edge 2 of core reset 19``; tag D0 taken at edge 2 and never served
     - D0 taken at edge 11 and served
   * - commands, 12-cycle reset
     - D8, D9 and DA taken at edges 2, 4 and 6, none served (shown on a copy of the bench without the earlier phases, because the real run ends at the D0 time-out)
     - taken at edges 21, 23, 25 and 27, 4 of 4 served
   * - host beats mid-block
     - ``hst_tvalid 1 with hst_tready 1 at edge 2``, in 17 of 19 resets; 6 beats taken from edge 2
     - no beat taken from edge 2
   * - host port at power-up
     - four-state simulator: ``hst_tvalid x ... at edge 2`` in every run; random two-state start: seeds 1 and 3 show ``hst_tvalid 1``, seed 2 does not
     - 0 from edge 2
   * - reads after ``rst_fab_n``
     - ``DROP_UNKNOWN reads 00000000 with its address phase in the first clk_fab cycle``; ``STATUS`` 0 in the first, third and fourth cycles
     - 16 of 16 reads right

After the mend the sign-off bench passed 12 of 12 runs in Verilator, the
simulator's four-state runs and its runs from random two-state starts
(seeds 1 to 3) passed as well, and ``make bench-flush`` and ``make
bench-depth`` passed. The twelve runs took 5.1 s of Verilator time against
3.8 s before. Coverage by the sign-off bench is 97.9% of lines and 95.4% of
branches.

The four-state power-up check (``make xcheck-top``) now also reads
``DROP_UNKNOWN`` and ``STATUS`` right after ``rst_fab_n``. It was seen to
fail, with unknown read data, on a copy of the RTL whose mirrors are never
cleared, and it passes on the mend.

4 Layout
========

The top was built again from synthesis on the unchanged floorplan and
flow. Its first layout passed sign-off (SIGNOFF PASS, 29 checks), but
``make measure-top`` failed two of its checks:

::

    FAIL offset u_reasm.u_buf.u_bank*: scheduled -100 ps, built -118.5 to -113.6 ps on 8 pins, worst -18.5 ps off at u_reasm.u_buf.u_bank6/clk; at most 120 ps and within 15 ps
    FAIL setup clk_core  func/SS    WNS    -11.6 ps  TNS      -11.6 ps       1 violating endpoints  worst at u_reasm.u_cmd_queue.ready_q$_SDFF_PP0_/D

Both come from the clock tree's estimate on placement parasitics. The
tree balanced the top's registers (386.1 ps) and the lanes (216.0 ps at the
ports plus 176.2 ps inside) and put the banks 99.1 ps early against that
mean. After routing, the lanes' sinks measured about 409 ps and the top's
registers 379 ps, so the hierarchy's mean rose to 402.3 ps, while the banks'
short branch came out 5.6 ps earlier. The path from ``cmd_data[6]`` to the
command queue's ready register read +34.9 ps in the flow, +14.7 ps at
sign-off and -11.6 ps in flat timing. The flow's timer takes the reference
arrival of an input early where sign-off takes it late (20 ps here), and
flat timing counts the budget from the hierarchy's mean, which the later
lanes raise (26 ps more).

Three changes were made to the top's flow:

* The clock tree aims the banks at their offset from the mean over every
  sink of the hierarchy, each lane weighed with the 6,498 sinks of its
  clock report, and later by an allowance of 12 ps for the drift after
  routing (``CTS_BANK_ROUTE_ALLOWANCE``; 17 ps were seen, 5 ps are kept
  early for the banks' read path).
* The setup repair of the routed ECO reads the clk_core input budgets
  raised by 30 ps (``ECO_INPUT_MARGIN``, read by the top's SDC only inside
  that repair). Sign-off, the hand-off and flat timing read the budgets of
  the specification.
* The second layout met both measurements (banks -100.1 to -94.1 ps, flat
  setup +22.7 ps), but sign-off's electrical check failed on slew at five
  pins of the bank read path (372.4 ps against 320 ps). Setup repair
  before the route had left AO22x1 cells driving 86 um of wire, and
  repair of slew and load on the routed database buffered 6,520 nets
  against crosstalk, so that run was stopped. The ECO now sizes up the
  driver of each net over the slew limit, or buffers it halfway where no
  larger cell exists: three cells were sized up and one buffer added.

The runs are listed in the following table; each was built from synthesis
at the commit shown, with the working tree's flow changes where noted.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Commit
     - Result
   * - first layout
     - 0e0af6c
     - SIGNOFF PASS (29 checks, record written), setup +14.7 ps, hold +4.9 ps; measure-top failed the bank offset (18.5 ps off) and flat setup (-11.6 ps)
   * - bank target and input margin
     - 0e0af6c, flow changed
     - measure-top's clock and flat timing steps passed (banks -100.1 to -94.1 ps, flat setup +22.7 ps); sign-off failed slew at 5 pins and was stopped
   * - slew by sizing
     - 91a446b (recorded at d30e3a3)
     - SIGNOFF PASS (29 checks, record written), setup +40.4 ps, hold +7.9 ps; measure-top passed all 12 steps

5 Figures
=========

The figures of the layout that passed are listed in the following table
beside those of release 1.2, from the whole top run with ``--record`` and
``make measure-top`` on the main checkout's build of 91a446b. Times are in
ps.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - This layout
   * - setup at SS, sign-off
     - +34.7
     - +40.4, ``pick_output[6]`` to ``data_q[170]`` in the bank read path
   * - hold at FF, sign-off
     - +3.2
     - +7.9, a scan link in the ingress FIFO
   * - output setup at SS to ``hst_tvalid``, from ``pipe_released``
     - --
     - +117.9
   * - flat setup at SS
     - +15.3
     - +22.7, in a lane
   * - crossing of ``rst_core_n`` into clk_fab, flat setup at SS against the 1 ns bound
     - --
     - +19.8
   * - banks' offset at SS (FF)
     - -110.2 to -103.4 (-59.5 to -53.7)
     - -100.1 to -94.0 (-56.8 to -51.7)
   * - clk_core latest arrival at SS, skew across the hierarchy
     - 459.6, 67.6
     - 455.5, 65.8
   * - cell area, um2 (goal at most 6,865.6)
     - 6,587.03
     - 6,535.06
   * - power at TT, mW (goal at most 270.6)
     - 269.098
     - 268.979
   * - wire length, um
     - 886,406
     - 897,492
   * - placement buffers (repair, own trees), at most 6,671
     - 5,922 (2,827, 3,095)
     - 6,008 (2,910, 3,098)
   * - hold buffers, share of cell area
     - 2,916, 2.79%
     - 2,399, 2.29%
   * - top's own placed cells
     - 34,874
     - 34,609
   * - static drop, VDD and VSS
     - 1.521%, 1.437%
     - 1.521%, 1.437%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Synthesis kept 24,538 cells against 24,295 in release 1.2; the mend adds
three flops (``pipe_released`` and the two synchronizer stages) and a few
gates, and the rest of the difference was not traced. The lane's layout
and figures are those of release 1.2.

6 Not run, or open
==================

* ``make handoff-compare`` in the release run at d30e3a3 failed on 2 of
  8,310 figures: the top's model reads the late arrival at
  ``scan_in[57]`` at SS 2.08 ps early in both modes (limit 2 ps). Not
  traced ("Release 1.2.1: the runs").

* The 12 ps allowance of the bank clock target rests on the drift of one
  layout. A layout whose drift differs by more than about 9 ps either way
  would miss the tolerance again, which ``make measure-top`` would report.
* The input margin of the routed ECO covers the difference between the
  flow's timer and flat timing on this layout (46.5 ps on the worst input
  path of the first layout); it is not derived for other layouts.
* The slew sizing in the ECO judges slew on the flow's own extraction,
  which carries more capacitance than sign-off's. A net just under the
  limit there is not sized.
* The testbench's power-up check of the host port fails on the RTL before
  the mend only under the four-state simulator or a random start, not in
  Verilator's zero start, which the sign-off bench uses on the RTL; the
  sign-off's gate simulation starts from random and all-ones states.
* The 12-cycle command phase was shown to fail on the RTL before the mend
  only on a copy of the testbench without the earlier phases, because the
  real run stops at the 2-cycle phase's time-out first.
* No run takes a command at edge 1, which is lost with the reset, so the
  testbench's handling of that case is untested.
* The port monitor judges up to the edge on which the seventh reset stage
  takes the release, and not the cycle after it.
* The STATUS reads compare with the value read once the mirrors have
  settled (two slot bits set), not with the slot numbers that the design
  allocated.
