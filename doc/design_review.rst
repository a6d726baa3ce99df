.. ============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ============================================================================

=======================
Kereru-DCMP plan review
=======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan and the
requirements added R16 to R19. The plan of release 1.1, which adds the
AHB-Lite ERROR response to the register slave as a functional ECO on the
routed top of release 1.0.1, was reviewed in the same way against the
requirements, the register slave's RTL, the interface specification, the top
testbench and the top's sign-off configuration, which gave E1 to E5. Each
row below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Test names are runs of the
top-level testbench (``tb/top``), the lane testbench (``tb/lane``), the
Murphi models (``model/murphi``) and the directed cases (``tests/cases``).
Release 1.1's ECO runs were made by the make targets ``eco-bench`` and
``eco-bench-release`` of its own commit; from release 1.2 the RTL and the
top testbench hold the change, and the sign-off bench runs them.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 4 words of packer buffer per lane, a lane waits 7 cycles for
       credits after each beat and sends 4.6 B/cycle, so four lanes give
       18.3 B/cycle against a bound of 27.1.
     - serious
     - The packer holds 12 words (three beats) per lane, from the 7-cycle
       credit loop plus 3 cycles of round-robin wait.
     - Top run ``workload`` (``egress_bytes_per_cycle``); top run
       ``single_lane``, one lane alone at 8 B/cycle through the packer.
   * - R2
     - A reset of one side moves its Gray pointer by several bits in one
       edge, so the other side can sample a pointer that was never held and
       write stale beats into a slot. The core also entered reset while
       ``fin_tready`` was still high.
     - serious
     - Flush handshake: each reset is synchronized into both domains, each
       side stops using the other's pointer, both pointers are cleared only
       after both sides have seen the flush, and the release is acknowledged
       in both domains. The core reset passes seven stages, so
       ``fin_tready`` is low before the core logic is in reset.
     - Murphi reassembly model; top runs ``reset_flash`` and
       ``reset_core`` with an ingress beat in the first cycle after each
       reset ends.
   * - R3
     - A fragment in the FIFO is flushed by a flash reset, the extent's
       count stops short of its length, and dispatch in command order waits
       behind it forever.
     - serious
     - A clk_flash reset completes every open, incomplete extent with the
       status ingress abort; later fragments of those tags are dropped
       (see R16 for when dropping ends).
     - Top run ``reset_flash``: every open tag returns 256 beats with
       ingress abort and later traffic completes.
   * - R4
     - A core reset leaves tags in flight with no outcome, and stale
       fragments of a tag could join a later command with the same tag.
     - serious
     - The specification states that a core reset loses every open extent
       and partly sent block; the integration notes require the scheduler,
       the back end and the host DMA to treat outstanding tags as lost and
       the back end to be reset or drained before those tags are reused.
     - Top run ``reset_core``: new commands with new tags complete, and a
       command is offered in the first cycle after the reset.
   * - R5
     - With a synchronizer on ``rst_fab_n``, a write in the first cycle
       after release completes while the slave is still in reset and is
       lost.
     - serious
     - ``rst_fab_n`` is synchronous to clk_fab and resets the AHB slave
       directly; ``ahb_hreadyout`` is high during reset.
     - Top run ``reset_fab``: write and read-back in the first cycles after
       release.
   * - R6
     - A fragment with no open command stalls the FIFO and deadlocks an open
       extent behind it; a fragment past its extent's length reaches a line
       of the next slot.
     - serious
     - The scheduler starts flash reads only after the command is accepted.
       The tracker drops a fragment of an unknown tag up to its last beat,
       drops a fragment with bytes past the length, counts both, and ends
       the latter's extent with ingress abort.
     - Cases ``unknown_tag``, ``excess_bytes``, ``length_1``,
       ``length_8192``.
   * - R7
     - A match of offset 1 after one literal in the same cycle needs a byte
       that is in neither the banks nor the bypass.
     - serious
     - A cycle carries the literals or the match bytes of one sequence,
       never both. The cycle bound still holds when the parser leaves no
       idle cycle between sequences.
     - Lane run ``main``: every offset from 1 to 9 after 0 to 8
       literals, with the cycle bound checked per sequence.
   * - R8
     - Fragment X1 ends inside line 0 of extent X, a one-beat fragment Y1
       of another extent follows, and X2 completes line 0. X2's merge read
       is issued before X1's write reaches the bank and overwrites X1's
       bytes.
     - serious
     - Every merge read is compared with every write still in flight, by
       slot and line, and takes the newer data or waits.
     - Murphi line-writer model; case ``x1_y1_x2``.
   * - R9
     - Each of the top's 2,128 bank inputs needs 50 ps of hold; at about
       five buffers a pin this is near 20% of the top's cell area.
     - serious
     - Write data and address are shared nets, so hold delay is added once
       ahead of the fanout, and the banks are clocked early against their
       driving registers as a scheduled offset.
     - Hold-buffer area of the routed top: 10.15% in its first run, none
       of it at the bank inputs, and 8.82% at 0878c13 after the tree's
       skew bound was tightened (run records of the top).
   * - R10
     - 320 ps to a lane port plus 280 ps in a lane use the whole 600 ps
       insertion limit, so any late offset breaks it.
     - moderate
     - The top's tree reaches the lane ports at about 200 ps, which leaves
       120 ps for late offsets.
     - Clock reports of the routed levels: lane 201.6 ps from its port,
       lane ports at 211 to 217 ps, top registers at 438 ps.
   * - R11
     - About 960 nets cross the spine just west of its centre, against
       about 910 M4 and M6 tracks in 25 um.
     - moderate
     - Write data and the banks' read data run over the bank row on M5 to
       M7, which leaves about 440 nets in the spine.
     - The top's first global route: about 1,000 nets cross the spine at
       its busiest cut rather than 440, and routing needed soft blockages
       and a layer adjustment, but ended with no violation.
   * - R12
     - With one extent's fragments at a time, lanes start 256 cycles apart
       and a first-to-last measurement reads about 26.1 B/cycle before any
       restart cost.
     - moderate
     - The figure is measured while all four lanes are busy, the first four
       extents' fragments are interleaved, and a lane takes its next extent
       as soon as the bus has sent the last line of its current one.
     - Top run ``workload``.
   * - R13
     - Case analysis on ``scan_en`` in the flow stops clock edges through
       the gates, so gated registers are neither timed nor hold-repaired in
       shift.
     - moderate
     - The flow's constraints leave ``scan_en`` free; only the sign-off
       constraints hold it.
     - Shift-mode hold at FF in the full sign-off of each level: met in
       the lane's run and in the top's first run.
   * - R14
     - "Oldest complete extent" lets a younger complete extent pass an
       older incomplete one, against command order.
     - minor
     - Dispatch takes the oldest command once its extent is complete.
     - Reference model's block order; case ``x1_y1_x2`` and the
       ``workload`` run check completion order per tag.
   * - R15
     - Setting ``OUT_FIFO_DEPTH`` to approach 22,000 cells could read as
       logic added to reach a size.
     - minor
     - No change: the requirements name the depth and its range as the
       lane's sizing parameter, every entry is functional buffering, and
       throughput must hold from 8 to 24.
     - Make target ``bench-depth`` runs the workload at depths 8 and 24.
   * - R16
     - After an ingress abort the scheduler reuses the tag, and an old
       fragment still in the back end is taken as data of the new extent,
       which completes with 2 KB missing. After a flash reset the plan's
       "later fragments are dropped" has no end.
     - serious
     - Dropping ends when a new command with that tag is accepted; until
       then a fragment of the tag is dropped as unknown. The integration
       notes require the back end to deliver or cancel every fragment of an
       aborted extent before its tag is reused.
     - Case ``late_fragment`` (late fragment before the new command is
       dropped, the new extent completes).
   * - R17
     - After a core reset with the port idle after ``fin_tlast``, the flush
       drops the whole first fragment of the next extent up to its
       ``fin_tlast``, that extent never completes and dispatch hangs.
     - serious
     - The write side keeps a mid-packet flag in clk_flash. After a flush
       it drops beats up to the next ``fin_tlast`` only if a packet was cut.
       A new packet is required after ``rst_flash_n``.
     - Murphi reassembly model; top run ``reset_core`` with the port idle
       at the reset.
   * - R18
     - The top's IR budget of 2.0% carried only the banks' 64 mW, while
       the lanes draw 48 mW in SRAMs alone and hold most of the cells; each
       level could pass while the drop at a lane's cells exceeds 3%.
     - moderate
     - The top's IR analysis loads each lane's supply pins with that lane's
       full power from its own analysis, cells and SRAMs included, counted
       at 40.89 mW (the lane's own 40.889 mW rounded up).
       ``make measure-top`` fails if the top's figure is below the power of
       the lane's own sign-off run.
     - ``make signoff`` at c17858c, each lane loaded with 40.89 mW and each
       bank with 8 mW: 1.525% on VDD and 1.437% on VSS, which with the
       lane's 0.816% and 0.638% is 2.341% and 2.075%. The lane power check
       of its top measurement passed.
   * - R19
     - A damaged block whose first match reaches before the block's start
       copies bytes of the previous block to the host under the new tag.
     - serious
     - An offset greater than the bytes already produced in the current
       block is a format error, checked before any byte of the match is
       output.
     - Lane run ``format_offset``; case ``offset_beyond_produced``.
   * - R20
     - Two ``rst_flash_n`` pulses closer than clk_core's view of the first
       release give one flash abort; a command accepted between them whose
       fragments the back end cancels is never aborted, and dispatch waits
       behind it (found by the reassembly model).
     - serious
     - ``cmd_ready`` is held low, and ``cmd_valid`` kept from the command
       queue, while clk_core sees the flash reset, so no command is taken
       between two pulses that clk_core sees as one.
     - Murphi runs ``reasm_close_resets`` (passes) and
       ``reasm_close_resets_no_hold`` (fails without the hold); top run
       ``reset_flash`` with close pulses.
   * - R21
     - The flush handshake is correct only if the core enters reset after
       the write side has dropped ``fin_tready``, and the read side leaves
       its clear state after the write side has taken the request; the first
       has about 0.25 ns of margin against the 5 ns pipeline (found by the
       reassembly model).
     - moderate
     - The core reset pipeline is seven stages, which leaves about 2.25 ns
       of margin, more than a clk_flash cycle. The specification requires
       ``fin_tready`` low two clk_flash cycles before the core logic is in
       reset, and the top bench judges every core reset against it. The
       read side leaves its clear state only on the write side's take level
       (``write_taken``), high while the write side sees the request with
       both resets released, so the release needs no margin. The take level
       of an earlier flush must fall in clk_core before the clear state
       ends, which leaves 5 clk_core cycles with ``rst_core_n`` low for two.
     - Top run ``reset_core`` (smallest drop 3.28 ns ahead over seeds 4 and
       21 to 26; fails with the core reset's synchronizer into clk_flash
       stuck at 1). A checker bound into the top runs ``reset_core``, with
       overlapping resets, and ``reset_flash`` judges each exit from the
       clear state against a take since the last reset (make target
       ``bench-flush``); both fail on it with the clear state cut to one
       cycle (``bench-flush-cut``). Murphi
       runs ``reasm`` (passes), ``reasm_no_take`` and
       ``reasm_no_core_seen`` (fail without the take level, and when the
       core logic leaves reset before the write side has acted on
       ``rst_core_n``).
   * - E1
     - Every run's identity check writes the inverted ID value to ``ID``
       and reads and writes 0xFF0. With the ERROR response the bus monitor,
       which required ``ahb_hresp`` low in every cycle, and the transfer
       task fail on these accesses, so all eleven runs fail at their start,
       while the plan named only the read of an unused offset.
     - serious
     - The testbench patch names every expectation that release 1.1
       changes. The bus monitor accepts OKAY with no wait state or the
       two-cycle ERROR pattern, the transfer task takes the expected
       response, and the identity check's write to ``ID`` and its read and
       write of 0xFF0 expect ERROR with read data 0. Every other check of
       the earlier runs is unchanged.
     - From release 1.2 the RTL and the top testbench hold the change in
       place, and the sign-off bench runs ``ahb_error`` with the eleven
       earlier runs: 17 of 17 bench items pass at af65c32 (``signoff run
       --only lock,design,bench``), and in ``make ci``. Release 1.1's run
       of ``make signoff`` at 5b92b8b showed ``ahb_error`` failing on the
       release 1.0.1 RTL, first at the identity check's write to ``ID``
       (``hreadyout 1, hresp 0`` in the first ERROR cycle); that check on
       the old RTL left the tree with the ECO's make steps.
   * - E2
     - An erroring transfer is sampled and ``rst_fab_n`` falls in the next
       cycle. The synchronous response flops still drive ``ahb_hreadyout``
       low and ``ahb_hresp`` high for that cycle, although
       ``ahb_hreadyout`` must be high in reset, and then clear, so a master
       that keeps running sees a first ERROR cycle followed by OKAY.
     - serious
     - ``ahb_hreadyout`` is the response flop ORed with the asserted
       reset, and ``ahb_hresp`` is masked with the reset in the first ERROR
       cycle only. A response cut in its first cycle ends there as OKAY,
       and one cut in its second completes as ERROR.
     - Run ``ahb_error`` of the sign-off bench: ``rst_fab_n`` asserted in a
       first ERROR cycle, which must end as OKAY with ``ahb_hreadyout``
       high, and in a second, which must complete as ERROR, with no
       transfer taken in reset. The monitor's check of ``ahb_hreadyout``
       high in reset is kept in every run.
   * - E3
     - The chain check fails on any scan flop that is on no chain, so the
       plan's fallback of leaving the new flops off the chain fails it. The
       shift simulation traces the netlist of the frozen placement, so it
       checks chain 48 at its release length of 259 flops and never sees
       the new flops or a change in the chain's inversions.
     - serious
     - The new flops are always stitched into chain 48 ahead of its scan
       output, which adds only scan-in and output nets and moves no cell.
       The chain check and the shift simulation trace the ECO netlist.
     - Release 1.1: the chain check and the scan shift simulation on the
       ECO netlist in its run of ``make signoff`` at 5b92b8b, 72 chains,
       chain 48 at 261 flops. From release 1.2 the response flops are
       stitched by the ordinary scan stage, and the step ``top-scan`` of
       ``make signoff`` traces the top's final netlist; that step has not
       yet run on a layout of release 1.2.
   * - E4
     - Equivalence compares the final netlist with the synthesized one, and
       gate simulation runs the bench on both. The only synthesized netlist
       was that of release 1.0.1, in which ``ahb_hreadyout`` is a constant,
       so both fail on the ECO.
     - serious
     - ``make eco-synth`` synthesizes the patched copy of the RTL with the
       release's unchanged synthesis script. The ECO's sign-off
       configuration names the patched sources as its design and that
       netlist as its synthesized netlist, so equivalence, RTL comparison,
       gate simulation and mutants judge the patched RTL.
     - Release 1.1: the ECO's release run at 5b92b8b, SIGNOFF PASS with
       31 checks. From release 1.2 the top is synthesized from its own RTL,
       which holds the response, so the top's own sign-off run judges it;
       that run has not yet been made on a layout of release 1.2.
   * - E5
     - The frozen table's placement keep forbids removing a start cell, and
       only the new clock sinks were excepted, so the removed tie cells
       fail it. The top's configuration allows ``ahb_hreadyout`` and
       ``ahb_hresp`` as constant outputs, which now toggle.
     - serious
     - The ECO's sign-off configuration lists the two removed tie cells and
       the two new flops under the frozen table's exceptions, with their
       reasons, and leaves out the constant-output allowance.
     - Release 1.1: the frozen and structure checks of the ECO's release
       run at 5b92b8b. From release 1.2 the top's own sign-off
       configuration has no constant-output allowance (b9cc813); its
       structure check has not yet run on a layout of release 1.2.

The RTL of release 1.1 goes beyond the plan in one point. The second ERROR
cycle lasts while ``ahb_hready`` is low, as the data phase of a write does.
Without this, a bus that holds ``ahb_hready`` low in that cycle would let
``ahb_hresp`` fall before the transfer completes, and the master would take
OKAY for an erroring transfer. No run of the testbench holds ``ahb_hready``
low in a second ERROR cycle, so this behaviour is not exercised.
