.. ============================================================================
.. eco_ahb_error.rst : release 1.1 ECO of the AHB-Lite ERROR response
.. ============================================================================

========================================================
Aggregator top: release 1.1 ECO, AHB-Lite ERROR response
========================================================

Releases 1.0 and 1.0.1 answered every AHB-Lite transfer with OKAY. In the
routed top, ``ahb_hreadyout`` and ``ahb_hresp`` were held by two tie cells
behind their port buffers. Release 1.1 gives a write of a read-only
register, and every access above ``DROP_EXCESS``, the two-cycle ERROR
response of the interface specification, section 6. The change is made as
a functional ECO on the routed top of release 1.0.1 (the layout of
36ec9ba), so that the lanes, the banks, the clock tree and every existing
cell stay where sign-off passed them, and only the response logic is new.

The ECO's figures come from the runs in ``build/eco`` on the build of
c3cc951: the ECO stage (``make eco-layout eco-gds``) and six ``signoff run
signoff/dcmp_top_eco.toml --only`` runs, each with its own ``--out``
folder named below. The release's figures come from ``build/so_top``, the
release top's sign-off run with every check but drc on the layout of
36ec9ba, whose recorded inputs are the files of the release build at
c3cc951, and from ``runs/signoff.csv``.

1 Change
========

The register slave registers the error condition with the address phase
(``resp_first``) and holds it one more cycle (``resp_second``), which lasts
while ``ahb_hready`` is low. The two flops, in clk_fab, drive the ports in
place of the constants:

* ``ahb_hreadyout`` is ``!resp_first || !rst_fab_n``, so it is high in
  every cycle of reset.
* ``ahb_hresp`` is ``(resp_first && rst_fab_n) || resp_second``, so a
  response cut by reset in its first cycle ends there as OKAY.

Both ports thus gain a combinational path from ``rst_fab_n``
(interface specification, section 6.2). The patch is applied to a copy of the frozen
sources, and ``make eco-synth`` synthesizes that copy with the release's
own synthesis rule. Its netlist holds 24,316 cells against the release's
24,298, 18 more, but synthesis chose other gates in many places away from
the register slave. The ECO therefore takes only the new logic's cone from
that netlist, and equivalence of the ECO's final netlist with the patched
netlist covers the rest (section 8).

2 Goals derived from the change
===============================

The goals in the ECO's sign-off configuration were set from the change
before the layout was run. Tracing the patched netlist back from the two
new flops' D pins and from the two ports ends at 15 input ports and no
existing register, through 16 gates. Five of these gates equal gates that
the release layout already holds (``_35645_``, ``_35642_``, ``_39029_``,
``_39030_``, ``_39981_``: the inverters of ``rst_fab_n`` and ``ahb_hready``,
the two ANDs of ``rst_fab_n`` with ``ahb_hready`` and with its inverse, and
the transfer detect). They are copied all the same, because gate names
differ between the two netlists and the stage cannot find their equals by
name. The five were found afterwards by comparing each
gate's inputs back to ports and registers in the two synthesized netlists,
with a scratch script that is not part of the flow. The goals and their
parts are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Figure
     - Goal
     - Parts
   * - cells added
     - 18
     - 16 gates of the cone and the flops ``resp_first`` and
       ``resp_second``
   * - cells removed
     - 2
     - the tie cells ``_40185_`` (TIEHIx1, behind ``ahb_hreadyout``) and
       ``_40184_`` (TIELOx1, behind ``ahb_hresp``). The port buffers
       ``_40186_`` and ``_40187_`` stay, because each switching output
       must keep a buffer between its logic and the port
   * - cells moved
     - 0
     - every existing cell is locked, and the new cells take empty rows
       of the north strip
   * - nets rerouted
     - 36
     - 16 new nets, 2 nets into the port buffers, 15 buffered input nets
       (one for each input port of the cone), the clk_fab leaf of the new
       flops, their scan enable net and the chain 48 net cut for them

The configuration's frozen table keeps ports, pins, pin order, outline,
placement and clock tree against the release database and excepts the two
tie cells and the two new flops, with the reason. The constant-output
allowance of the two ports is left out, since both now toggle.

3 Cells and nets touched
========================

The new cells all stand in the first row of the north strip, just above
the bank row, at y 225.72 um (two at 225.99 um). The flops stand at
x 211.73 um, at the x of ``u_regs.scratch[25]``, the chain 48 flop nearest
to the cells' first places, whose clock leaf and scan enable net they
share. Gates keep their synthesized cell under the prefix ``ahb_error_``,
and the flops keep their synthesized names. The cells are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 36 18 14 32

   * - Instance
     - Cell
     - x, um
     - Part
   * - ``u_regs.resp_first$_SDFF_PP0_``
     - SDFHx2
     - 211.73
     - first ERROR cycle
   * - ``u_regs.resp_second$_SDFF_PP0_``
     - SDFHx2
     - 211.73
     - second ERROR cycle
   * - ``ahb_error_40212``, ``40213``, ``40214``, ``40215``
     - INVx1, OR2x2, OA21x2, AO221x1
     - 213.1 to 213.9
     - offset decode, ``ahb_haddr[5:2]`` with ``ahb_hwrite``
   * - ``ahb_error_40216``
     - OR4x1
     - 220.16
     - offset decode, ``ahb_haddr[11:8]``
   * - ``ahb_error_40217``
     - OR4x1
     - 221.89
     - error condition of the offset
   * - ``ahb_error_40218``
     - AND2x2
     - 222.48
     - ``resp_first`` next state
   * - ``ahb_error_39998``, ``39033``, ``35628``, ``39034``, ``26834``
     - AND3x1, AND2x2, INVx1, AND2x2, INVx1
     - 233.3 to 260.8
     - transfer detect and the reset and ``ahb_hready`` terms (the five
       copies)
   * - ``ahb_error_40211``, ``40210``
     - AO21x1, INVx1
     - 307.80, 338.04
     - ``resp_second`` next state
   * - ``ahb_error_26835``
     - OR2x2
     - 309.20
     - ``ahb_hreadyout``, into port buffer ``_40186_``
   * - ``ahb_error_26836``
     - NAND2x1
     - 329.29
     - ``ahb_hresp``, into port buffer ``_40187_``

The routed nets of the change are listed in the following table. Only the
three nets that lost a pin were taken up and laid anew. The others keep
their wires and gain branches to the new pins. Laid anew, they pushed the
wires of five neighbours aside in an earlier run of the stage, whose
results were not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - Nets
     - Count
     - Names
     - Routing
   * - new nets of the cone
     - 16
     - ``ahb_error_10369``, ``10370``, ``12950``, ``21741``, ``25146``,
       ``25147``, ``26162``, ``26377`` to ``26385``
     - new
   * - port buffer inputs
     - 2
     - ``_26370_`` (``ahb_hreadyout``), ``_26369_`` (``ahb_hresp``)
     - taken up, lost the tie cell
   * - buffered inputs
     - 15
     - ``ahb_haddr[2]`` to ``[11]``, ``ahb_hwrite``, ``ahb_hsel``,
       ``ahb_htrans[1]``, ``ahb_hready``, ``rst_fab_n``, each on the net of
       its buffer tree nearest the new cells (for example ``net24855`` for
       ``rst_fab_n``)
     - kept, branches added
   * - clock leaf
     - 1
     - ``clknet_leaf_2_clk_fab``
     - kept, branches added
   * - scan enable
     - 1
     - ``net585``
     - kept, branches added
   * - chain 48 cut
     - 1
     - ``net21453``, now into ``resp_first``'s scan input
     - taken up, lost ``load_slew31341``

Each flop's output is also its scan link: ``resp_first`` feeds
``resp_second``'s scan input, and ``resp_second`` feeds ``load_slew31341``,
the buffer ahead of ``scan_out[48]``. Chain 48 grows from 259 to 261
flops.

4 ECO stage
===========

The stage (``flow/eco/ahb_error.tcl``) runs on four threads, since its
results repeat exactly only at a fixed thread count. Its steps are:

#. Start database. The release top's routed database
   (``build/dcmp_top/pnr/final.odb``) is read with its clock tree built.
#. Cone copy. The patched netlist is read (24,316 cells) and traced back
   from the new flops and the two ports to ports and registers, which
   gives 16 gates and 2 flops from 15 ports and no existing register. For
   each input port the stage takes, of the nets of its buffer tree, the one
   nearest the mean place of the port buffers and the inputs.
#. Chain trace. Chain 48 is followed from ``scan_in[48]`` through buffers
   to ``scan_out[48]``: 259 flops, the last
   ``u_regs.u_sync_ack.stage2$_DFF_P_``.
#. Tie removal. Fill is removed, global routing is opened for incremental
   work, and the tie cells ``_40185_`` and ``_40184_`` are deleted.
#. Placement with locked cells. The gates are made under their prefixed
   names and the flops as SDFHx2 scan flops, at twice the synthesized
   drive. With x1 flops, an earlier run of the stage saw
   ``resp_second``'s output net, which also carries the scan link, miss the
   slew limit at SS by up to 10 ps. Each new cell is moved, over 50
   rounds, to the mean place of the other cells on its nets, kept 2 um
   inside the ``north`` region, and joins that region's group, whose rows
   the release left to fill. Every existing placed cell is locked, the
   detailed placer legalizes the new ones, and the stage stops with an
   error should any existing cell have moved.
#. Scan stitch. The flops take the clock leaf and scan enable net of
   ``u_regs.scratch[25]`` and are cut into chain 48 at the buffer behind
   its last flop that serves the scan path alone and lies nearest
   (``net21453``, ahead of ``load_slew31341``).
#. Incremental route. The 36 nets on the new cells are routed, the three
   that lost a pin after their wires were taken up, and detailed routing
   follows.
#. Fill and results. Fill is placed again (109 fill cells replaced by 125
   in the four rows that changed), supplies connected, placement checked,
   and the DEF, netlist, database and an extraction written with the
   stage's timing reports.

The stage's log and time files give these lines::

    eco: cone of 16 gates and 2 registers, from 15 ports and 0 registers
    eco: chain 48 holds 259 flops, last u_regs.u_sync_ack.stage2$_DFF_P_
    eco: chain 48 cut at net21453 ahead of load_slew31341
    eco: 36 nets routed, 3 of them taken up
    eco layout: 22.84 s, 1503856 kB
    eco gds: 33.20 s, 837484 kB

The detailed router wrote 3.2 um of wire of six nets as taper, where
their non-default rule could not keep its spacing near pins. The routing
check holds such nets to the LEF's spacing and passed (section 8). The
layout took 23 s and the GDS 33 s. The stage was run a second time, and
its final DEF is byte for byte the one that the sign-off runs below read
(the hash in their reports).

5 Before and after
==================

The top's figures before and after the ECO are listed in the following
table. Slack is the worst of the setup or hold checks, register and port
paths together, of each mode and corner. Release figures come from
``build/so_top``. The ECO's come from the ``--only`` run named in the last
column, each in ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 32 20 20 28

   * - Figure
     - Release 1.0.1
     - ECO
     - ECO run
   * - setup, func, SS
     - +34.19 ps
     - +34.19 ps
     - ``so_timing``
   * - setup, func, FF
     - +217.37 ps
     - +217.37 ps
     - ``so_timing``
   * - hold, func, SS
     - +20.15 ps
     - +20.15 ps
     - ``so_timing``
   * - hold, func, FF
     - +8.11 ps
     - +8.11 ps
     - ``so_timing``
   * - setup, shift, SS
     - +3,856.16 ps
     - +3,019.73 ps
     - ``so_timing``
   * - setup, shift, FF
     - +3,902.37 ps
     - +3,485.68 ps
     - ``so_timing``
   * - hold, shift, SS
     - +20.15 ps
     - +20.15 ps
     - ``so_timing``
   * - hold, shift, FF
     - +8.11 ps
     - +8.11 ps
     - ``so_timing``
   * - placed cells
     - 41,165
     - 41,181
     - ``so_rest``
   * - synthesized cells
     - 24,286
     - 24,304
     - ``so_rest``
   * - cell area
     - 6,863.68 um2
     - 6,865.68 um2
     - ``so_rest``
   * - wire length
     - 964,907 um
     - 965,732 um
     - ``so_routing``
   * - vias
     - 615,228
     - 615,451
     - ``so_routing``
   * - power, func workload, TT
     - 270.63 mW
     - 270.61 mW
     - ``so_rest``
   * - static drop, VDD / VSS
     - 1.525% / 1.437%
     - 1.525% / 1.437%
     - ``so_rest``

The func figures and every hold figure are unchanged, because no path of
the release's worst ends passes the new cells. The shift setup falls by
836 ps at SS, and is now set by ``rst_fab_n`` to ``ahb_hresp`` (before,
``rst_flash_n`` to ``fin_tready``), which is still more than 3 ns ahead of
its bound. The wire grows by 824 um and the cell area by 2.00 um2, the
18 new cells less the two tie cells. Power falls by 0.01 mW, and the static
drop is unchanged, its worst points in the lanes.

6 Reset to the ports
====================

The path that the change adds between ports runs from ``rst_fab_n``
through eight buffers of the release's reset tree into the cone. Sign-off
reads it at SS in func as below (``so_timing``,
``timing/func/SS/setup.rpt``, the tree's first seven buffers left out)::

                                  1.2000    1.5147 ^ input external delay
         1    4.0248    0.0361    0.0163    1.5310 ^ rst_fab_n (in)
         4   12.7608    0.0742    0.0722    2.0111 ^ rebuffer24855/Y (BUFx3_ASAP7_75t_R)
         1    5.8283    0.0753    0.0666    2.0777 v ahb_error_26834/Y (INVx1_ASAP7_75t_R)
         3   14.3129    0.0908    0.0919    2.1696 v ahb_error_26835/Y (OR2x2_ASAP7_75t_R)
         1   17.1652    0.0876    0.0798    2.2494 v _40186_/Y (BUFx2_ASAP7_75t_L)
                        0.0997    0.0178    2.2671 v ahb_hreadyout (out)
                                            0.3476   slack (MET)

Of the 0.752 ns from the input delay to the port, the release's reset
tree takes 0.480 ns with the port's own 0.016 ns, the inverter 0.067 ns,
the OR 0.092 ns, and the port buffer with its wire 0.098 ns. The path to
``ahb_hresp`` passes the NAND2x1 ``ahb_error_26836`` as well (0.140 ns at
a 239 ps slew), 0.880 ns in all. The slacks of both ports are listed in the
following table, in ns, with the output delay of 1.6 ns in func and the
shift mode's own.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Path
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``rst_fab_n`` to ``ahb_hreadyout``, setup
     - +0.348
     - +0.593
     - +0.730
     - +3.148
     - +3.393
     - +3.530
   * - ``rst_fab_n`` to ``ahb_hresp``, setup
     - +0.220
     - +0.518
     - +0.686
     - +3.020
     - +3.318
     - +3.486
   * - ``resp_first`` to ``ahb_hreadyout``, hold
     - +0.293
     - +0.195
     - +0.138
     - +0.293
     - +0.195
     - +0.138
   * - ``resp_second`` to ``ahb_hresp``, hold
     - +0.333
     - +0.220
     - +0.154
     - +0.333
     - +0.220
     - +0.154

The new flops' own ends pass with room: setup at SS in func +1.463 ns
(``resp_second`` from ``ahb_hready``) and hold at FF +26.2 ps
(``resp_first`` from ``ahb_hsel``), +33.2 ps and +44.0 ps on their scan
inputs. The stage's own timing on the layout tool's extraction gives
``rst_fab_n`` to ``ahb_hreadyout`` +288.1 ps at SS
(``build/eco/pnr/reports/final_reset_ready.rpt``).

7 Picture
=========

The picture below is the ECO's GDS in the window x 200 to 414.9 um,
y 200 to 250.3 um (the north edge), drawn by ``make picture-eco`` with
cells in grey over the M4 (blue) and M5 (yellow) wires. The four dark
boxes outlined in white are the banks 4 to 7 of the bank row, whose tops
meet the north strip. The 18 new cells are drawn in red and the two port
buffers in cyan, at the east end, each 0.5 um larger than its cell so
that it shows at this scale. The register slave's cells stand at the west
edge, and the ``ahb_*`` input pins lie on the north edge at x 228
to 236 um (``ahb_hreadyout`` at 311.3 um, ``ahb_hresp`` at 373.4 um). The
long M4 wires along the strip carry the two port nets east to the
buffers.

.. image:: ../doc/img/eco_ahb_error.png
   :alt: North strip of the ECO's top, new cells in red, port buffers in cyan

8 Checks
========

The whole sign-off run of the ECO's configuration, ``signoff run
signoff/dcmp_top_eco.toml -j 6 --record`` on the main checkout's build at
539d66c (77 min, beside the release run's measurements and hand-off of
1.0.1), ended in SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 4618 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcmp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check found 0 changes of ports, pins, pin order, outline,
placement and clock tree outside the listed exceptions, and its goals
gave cells moved 0, cells added 18, cells removed 2 and nets rerouted 36,
each at its bound. Equivalence, the RTL comparison, gate simulation, the
bench (the twelve runs, ``ahb_error`` among them), coverage, mutants,
slack (+34.2 ps setup at SS, +8.1 ps hold at FF in ``func``; +3,019.7 ps
setup in ``shift``), electrical, routing, power (270.61 mW), drop and DRC
passed. Being the run that wrote the ECO's rows of ``runs/signoff.csv``
(commit 448475a), its record check compared nothing.

Before it, the checks were run in separate ``--only`` runs, listed in the
following table. The console output of the first five was not kept, so
their results are taken from each run's ``report.json``. The folder names
are those in ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - Run
     - Checks
     - Time
     - Result
   * - ``so_frozen``
     - frozen, goals
     - 261 s
     - frozen passes (7 of 7: ports, pins, pin order, outline, placement
       and clock tree with 0 changes, no unused exception). The four
       ECO goals pass exactly (cells moved 0, added 18, removed 2, nets
       rerouted 36; cells resized 0). The goals check errs on
       ``bench_egress_bytes_per_cycle`` and ``die_area_um2``, which this
       run does not measure, so the run's verdict is FAIL
   * - ``so_structure``
     - structure
     - 66 s
     - PASS, 7 of 7, 43 listed unread inputs and no constant output
   * - ``so_equiv``
     - equiv
     - 77 s
     - PASS: 304 of 304 outputs, 10,370 of 10,370 registers' next states,
       clocks and resets, 3,328 of 3,328 macro inputs proved equal to the
       patched netlist, with ``scan_en`` at 0
   * - ``so_timing``
     - slack, electrical
     - 704 s, 702 s
     - PASS, 36 of 36 slack items and 13 of 13 electrical items: 0 pins
       over the slew or load limit, worst slew 274.2 ps of 320 ps, and
       every port behind a buffer
   * - ``so_routing``
     - routing, antenna
     - 850 s
     - routing PASS (0 of 44,005 nets open, 0 shorts, 0 rule violations,
       0 nets above M7); antenna not applicable, the kit has no antenna
       rules
   * - ``so_rest``
     - the other checks, drc aside
     - 34 min
     - 22 checks pass, among them bench (12 runs), gatesim (24 of 24),
       rtl, lvs, power, ir and mutants. goals and record fail, so the run
       ends in SIGNOFF FAIL

Selected lines of ``so_rest``'s log (``build/logs/eco_so_rest.log``,
four jobs) follow::

    PASS  bench        17 of 17 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 1556 s
    PASS  lvs          7 of 7 items passed, 940 s
    PASS  rtl          7 of 7 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  mutants      2 of 2 items passed, 2042 s
    ERROR goals        2 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcmp_top_eco: run once with --record, and commit it
    SIGNOFF FAIL dcmp_top_eco (not signed off): 22 passed; failed: goals, record; not applicable: rebuilt, faults; not run: equiv, structure, frozen, routing, antenna, drc, slack, electrical

Its goals check passes ``bench_egress_bytes_per_cycle`` (28.79, at least
26) and ``die_area_um2``, and errs on the four ECO goals, which only the
frozen check measures. The mutants caught 29 of 30 (one survivor in a
lane's parser) and 20 of 20 control mutants. One of the 30 falls in the
new logic, ``rst_n`` stuck at 0 in the reset of ``resp_second``, and the
``cases`` run of ``length_1`` to ``command_order`` catches it. Coverage is
97.91% of lines and 95.38% of branches of the patched RTL.

Beside sign-off, the ECO's make targets on the same build gave these
results:

* ``make eco-bench``: 12 of 12 runs pass on the patched RTL and bench,
  among them ``ahb_error``, whose bus monitor saw 279 ERROR responses, one
  cut by ``rst_fab_n``, as expected.
* ``make eco-bench-release``: ``ahb_error`` fails on the release RTL, as
  it must, first at the identity check's write of ``ID``
  (``first ERROR cycle of the word write of 000: hreadyout 1, hresp 0``),
  with 20 failed checks before the run stopped.
* ``make eco-scan``: ``SCAN PASS 72 chains`` on the ECO netlist, 36,314
  of 36,314 scan flops on chains, chain 48 at 261 flops, inverted, with
  886 bits checked and none wrong.
* ``make eco-xcheck``: ``top power-up: 1480 clk_core cycles, 256 host
  beats, 0 errors`` on the patched RTL.

9 Failed or not checked
=======================

* Release 1.1's bars were run after this record's runs, at 5b92b8b in a
  clean clone ("Release 1.1: the runs"): ``make signoff`` with the ECO's
  steps passed 16 of 16, the ECO's ``signoff run --release`` ended in
  SIGNOFF PASS with 31 checks (its record check included), and the
  hand-off passed. The ECO's layout there came out equal to this
  record's: its final DEF and netlist are equal byte for byte to those of
  the main checkout's build. The whole sign-off run above was made on the
  main checkout's build, with ``--record``.
* The goals check failed in both ``--only`` runs that hold it, since each
  lacked the figures that the other measures. The whole run passed all
  six goals.
* The ECO's record check first compared figures in the release run at
  5b92b8b (19 of 19 within its bounds); its rows were written by the
  whole run above.
* DRC ran on the ECO's GDS in the whole run, with the deck's windows of
  the release (219 of 1,092).
* The lvs check passed in ``so_rest``. The kit has no LVS deck, so it
  traces the GDS's metal and vias to the cells' pins and extracts no
  device, as at the release.
* The ECO's hand-off views were first written and checked on the main
  checkout's build (``make handoff-eco``, ``make handoff-eco-compare``;
  against the whole run above: 12 of 12 constraint files within 0.001 ps
  of sign-off's reading at every port with equal worst slacks, and the
  model within -1.7 to +1.8 ps of flat timing at 2,768 figures), and again
  in the release run at 5b92b8b with the same results (``make handoff``,
  which now writes the ECO's top by default).
* Chain 48 holds 261 flops, the 259 of the release and the two response
  flops, which is the length that the plan review gives (*Kereru-DCMP plan
  review*, row E3). It was read from ``make eco-scan``'s trace and shift on
  the ECO netlist, since sign-off has no chain check of its own.
* The x2 drive of the two flops rests on the earlier x1 run of the stage,
  whose reports were not kept, so the 10 ps slew miss is not reproduced
  here. The slews at the 18 new cells' pins were read out after the
  release run, on its ECO netlist and sign-off's SPEF at SS in ``func``,
  in an OpenSTA session that loads them as the project's flat timing does
  (``flow/check/load_timing.tcl`` with the environment of ``make
  measure-top``'s step ``top-timing-func-SS`` on the ECO's run) and prints
  ``get_property $pin slew_max`` for each pin. The worst is 238.6 ps, at
  the NAND2x1 ``ahb_error_26836`` and the AO21 input it drives, against
  the kit's 320 ps limit on every pin (81.4 ps to spare). At the flops the
  worst is 200.3 ps at ``resp_second``'s D pin, and their outputs reach
  103.6 and 181.5 ps. The reading was made once and is not a step of make;
  FF and the ``shift`` mode were not read.
* ``resp_second`` holding while ``ahb_hready`` is low in the second ERROR
  cycle is not exercised: no run of the testbench holds ``ahb_hready`` low
  there. Equivalence and the RTL check show the layout's netlist equal to
  the patched RTL, not that behaviour correct.
* The RTL check proves 10,368 of the 10,370 registers' next states and
  covers the other two (``u_reasm.u_tracker.look_count[1]`` and
  ``look_room[1]``) over 20,000 random cycles only, as at the release.
