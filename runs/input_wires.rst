.. ============================================================================
.. input_wires.rst : wires behind the top's input pins and its timing model
.. ============================================================================

==========================================================
Aggregator top: input pin wires and the top's timing model
==========================================================

Release 1.2.1's top model missed its comparison with flat timing at one
input. This record gives the fault, how its cause was traced, the flow's
mend, the layout that the mend made and the runs that judged it. The RTL,
the testbenches, the constraints, the floorplan and the lane are those of
release 1.2.1.

1 Fault
=======

``make handoff-compare`` in release 1.2.1's release run (d30e3a3) failed
on 2 of 8,310 figures: the top's Liberty model read the late arrival at
``scan_in[57]`` at SS 2.08 ps early, in both modes, against the limit of
2 ps. Release 1.2's layout had met it at every figure (late -1.79 to
+0.93 ps).

2 Trace
=======

The 1.2.1 layout was rebuilt from the committed files (47bcd44), and the
model was written from it as the hand-off writes it (stage 7 views of the
lane in place of stage 8's, which do not enter a path of the top's own
inputs). The comparison script, ``flow/scripts/handoff_compare.tcl``, was
run in the layout tool on that model and on the flat top with the top's
SDC at SS in func. It gave the release run's figure again: flat 64.67 ps,
model 62.59 ps, -2.08 ps.

The path from ``scan_in[57]`` runs 68 um from the pin to its first cell, a
repair buffer (9.1 fF of wire), then through three more repair buffers to
the first flop of top chain 57 (149 ps of slew at its scan input). The
chains join a free scan input straight to the first flop, and repair
buffers the long net after that. The figure leaves out the driving cell's
delay, which the two views take differently (27.3 ps in flat timing on
the extracted net, 32.6 ps in the model on its lumped pin capacitance of
9.08 fF), so the driving cell was replaced by an ideal transition at the
port in both views and the transition swept. The input setup figure of
``scan_in[57]``, rising, in ps:

==========  ======  ======  ==========
Transition  Flat    Model   Difference
==========  ======  ======  ==========
0           49.05   49.09   +0.04
5           50.46   50.32   -0.14
10          52.20   51.55   -0.65
20          55.80   53.86   -1.94
40          59.88   57.03   -2.84
80          65.36   62.23   -3.13
120         69.63   66.05   -3.58
160         73.03   69.87   -3.16
==========  ======  ======  ==========

The model's setup table is indexed by the port's transition, at 0, 5, 10,
20, 40, 80 and 160 ps among others, and it misses flat timing at those
points as well, so the error is not one of interpolation: the model reads
the transition through the pin's wire as if the wire were not there. The
same sweep on other inputs, at 0, 20, 40 and 80 ps, gave:

==================  =================  ====================
Input               Pin to first cell  Difference, 20-80 ps
==================  =================  ====================
``cmd_valid``       2.8 um             0.00 to +0.01 ps
``fin_tvalid``      2.8 um             -0.01 ps
``ahb_hsel``        2.4 um             +0.07 to +0.08 ps
``hst_tready``      7.3 um             -0.15 ps
``cmd_data[0]``     16.4 um            -0.15 ps
``fin_tdata[0]``    20.3 um            -0.23 ps
``scan_in[50]``     36.0 um            -1.22 to -1.29 ps
``ahb_hwdata[13]``  71.4 um            -1.56 to -1.89 ps
``fin_tdata[95]``   70.6 um            -1.83 to -2.46 ps
==================  =================  ====================

The inputs of the table agreed within 0.1 ps at 0 ps. Two inputs of lane
chains were swept as well, ``scan_in[0]`` (+0.31 to +0.49 ps) and
``scan_in[33]`` (+3.32 ps at 0 ps, +0.99 to +1.52 ps at 20 to 80 ps, its
port buffer 70.4 um from the pin). Their paths end in a lane, whose stage
7 view, read here, is not the one that the hand-off's model is written
with, so these two figures were not taken as evidence either way.
Sweeping the transition at each
clock port (0 to 80 ps) moved flat and model figures alike, within 0.04 ps
at ``clk_core``, ``clk_flash`` and ``clk_fab``, whose first cell stands
23.3 um from its pin, so the clock ports are not affected.

In the 1.2.1 layout 275 cells driven by data inputs stood more than 10 um
from their pins, the farthest 71.6 um, and 230 input nets carried more than
2 fF (up to 10.96 fF). There are three kinds:

* port buffers, which the top inserts before global placement so that no
  logic is drawn to a pin across an area closed to it, and which placement
  then took along with their logic;
* the 24 scan inputs of the top's own chains, which the chains join
  straight to a flop, so that repair buffers the long net from the pin;
* hold buffers that hold repair put on a port's net.

The lane's inputs were within 4.1 um of their pins: the lane buffers its
ports after placement, where the buffers stay at the pins. The lane's
views, which the top's sign-off reads, are therefore not affected.

The late input differences of earlier releases were negative as well
(release 1.0: down to -1.70 ps, at ``scan_in[60]``; release 1.2: down to
-1.79 ps); they were not traced to their pins.

3 Mend
======

The flow's changes are in 1999540 and db0fdb0. They reach the top only;
the lane gains the check alone, and its final DEF is byte for byte that
of release 1.2.1.

* After the chains are stitched, ``flow/scripts/input_cells.tcl`` moves
  each data input's port buffer beside its pin, or inserts a
  ``BUFx4f_ASAP7_75t_R`` there where the pin drives other cells (the 24
  free scan inputs), and joins it to the region that the spot lies in.
  294 buffers were moved and 24 inserted.
* After legal placement these cells are held where they stand (placement
  status FIRM) and each input's own net is marked untouchable, so that
  hold buffers and repair go behind the port buffer.
* Placement and the final stage fail where a cell of a data input stands
  more than 10 um from its pin (``PLACE_INPUT_CELL_DISTANCE``), naming
  the farthest cells. On the 1.2.1 layout the check failed as it must::

      input cells: scan_in[9] drives max_length107304 (BUFx2_ASAP7_75t_SL) 71.6 um from its pin
      input cells: ahb_hwdata[13] drives input23 (BUFx4_ASAP7_75t_R) 71.4 um from its pin
      ...
      input cells: 275 cells of data inputs stand more than 10 um from their pin (farthest 71.6 um)

Two trials went before the mend as committed, each stopped by the check:

* With the buffers moved but not joined to a region, placement failed:
  setup repair had sized ``hst_tready``'s buffer up to BUFx12f past the
  core's east edge, so that its centre lay outside the packer's region,
  which it was then kept out of and legalized 20.3 um away. The buffer now
  joins the region when it is moved.
* With the buffers joined but not held, 21 cells stood 12.9 to 22.2 um
  from their pins after the clock tree: legal placement had moved port
  buffers aside for clock and hold buffers (``rst_flash_n`` beside the
  clk_flash root, the command inputs), and hold repair had put a buffer on
  ``fin_tuser[7]``'s net 12.9 um from the pin. Holding the cells and their
  nets mended both.

4 Layout
========

The top was laid out again from release 1.2.1's netlist, floorplan and
settings with the mend (db0fdb0). Placement moved 294 port buffers and
inserted 24, and every cell of a data input stood within 8.8 um of its pin
after placement and at the end; the largest input net carries 1.00 fF (in
release 1.2.1 230 input nets carried more than 2 fF, up to 10.96 fF). The
figures of the main checkout's build are listed in the following table
beside release 1.2.1's; the release run repeats them (*Release 1.2.2: the
runs*).

=========================================  ================  ================
Figure                                     Release 1.2.1     This layout
=========================================  ================  ================
Sign-off, top                              PASS, 30 checks   PASS, 30 checks (release run)
Worst setup, SS / hold, FF (sign-off)      +40.4 / +7.9 ps   +48.3 / +6.1 ps
Cell area                                  6,535.1 um2       6,605.6 um2
Power at TT                                268.98 mW         269.45 mW
Wire                                       897,492 um        904,275 um
Placement buffers (repair, own trees)      6,008 (2,910,     6,044 (2,946,
                                           3,098)            3,098)
Hold buffers                               2,399 (2.29%)     3,656 (3.55%)
Hold buffers behind data inputs            684 on 196 ports  1,514 on 193
Top's own cells                            34,609            35,990
clk_core mean latency, SS (FF)             397.9 (247.2)     394.7 (245.3)
clk_core mean, top's registers, SS (FF)    376.0 (226.9)     367.7 (223.8)
clk_core latest arrival, SS (FF)           455.5 (285.6)     453.4 (284.0)
Skew across the hierarchy, SS (FF)         65.8 (52.5)       75.2 (54.9)
clk_flash / clk_fab mean, SS               258.7 / 244.8     256.9 / 221.6
Banks' offset, SS                          -100.1 to -94.0   -90.5 to -87.0
Banks' offset, FF                          -56.8 to -51.7    -49.1 to -46.2
Flat timing, setup SS / hold FF            +22.7 / +7.9 ps   +22.7 / +6.1 ps
Hold, bank pairs to the read bus, FF       +181.1 to +260.1  +196.3 to +265.9
``scan_en`` slack in shift, SS             +5,498.9 ps       +5,501.0 ps
Static IR drop, top VDD / VSS              1.52% / 1.44%     1.52% / 1.44%
=========================================  ================  ================

The hold buffers behind data inputs more than doubled: holding each
input's own net leaves hold repair only the port buffer's output net, and
most likely its branches, to delay an input on; this was not traced
further. The other 2,142 hold buffers compare with release 1.2.1's 1,715.
The banks' offset at SS is 13.0 ps off the schedule, within the 15 ps
tolerance; at FF it is 53.8 ps off (48.3 ps in release 1.2.1), the open
item of the clock schedule.

5 Hand-off
==========

``make handoff``, ``make handoff-compare``, ``make handoff-compare-bad``
and ``make handoff-bad`` were run on the main checkout's build of this
layout after its sign-off runs.

* All 12 constraint files of both levels agreed with sign-off's reading
  within 0.001 ps at every port, and the worst slacks were equal.
* The top's model lay within 2 ps of flat timing at all 8,310 figures:
  late -0.38 to +1.57 ps, early -1.26 to +0.62 ps (``PASS 8310 figures
  within 2 ps of flat timing``). ``scan_in[57]`` reads 100.19 ps in the
  model and 100.14 ps flat at SS in func (+0.05 ps). The worst late input
  figure is -0.4 ps (``ahb_hready``, FF); the worst figures are now at
  outputs (``scan_out[48]``, +1.6 ps late; ``scan_out[2]``, -1.3 ps
  early), whose model arcs hold the wire to the pin.
* ``make handoff-compare-bad`` failed on the raised hold check of
  ``ahb_hready``, and ``make handoff-bad`` on each of its three bad
  inputs, as they must.

6 What was not done
===================

* The trace's sweeps were run on the flow's views of the rebuilt 1.2.1
  layout, not on the hand-off's; for the inputs of the top's own logic the
  two agree, and the sweep reproduced the release run's -2.08 ps.
* Why the layout tool's model reads the slew through the pin's wire as if
  the wire were not there was not followed into the tool; the mend keeps
  that wire short instead, and the check holds it so.
* The doubled hold buffers behind the inputs were not traced.
* The outputs' wires to their pins (up to 26 fF) were left as they are:
  the output figures lay within +1.6 ps, and the model's output arcs
  carry those wires.
