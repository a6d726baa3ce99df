.. ============================================================================
.. top_place.rst : placed timing of the top and the ingress read path
.. ============================================================================

==================================
Top level: placed timing
==================================

The top was synthesized and placed with the routed lane's views, its 72
scan ports and its chains stitched, from a fresh clone with the layout make
target ``top-place``. Timing is the slow corner's with ideal clocks, 5%
derates and the specification's uncertainty, on estimated wires.

1 Ingress read path
===================

At commit 442142b the top missed clk_core by 69 ps on the ingress FIFO's
read side::

    clock      slack ps  cells  buffers   span um  start -> end
    clk_core      -69.4     16        8     188.7  u_ingress.read_ptr[2]$_DFFE_PP_/QN -> u_ingress.out_beat[80]$_DFF_P_/D
    clk_core      -23.4     15        7     177.5  u_reasm.u_buf.u_bank0/rd_out[64] -> u_reasm.u_buf.data_q[64]$_DFFE_PP_/D

The output beat was loaded from a 16-entry mux of 166 bits, selected by the
binary read pointer, whose four bits each drove 166 mux trees. The same
path had passed with 31 ps of slack in an earlier placement, so it was
sensitive to where the placer put the FIFO's entries. The fix keeps a
one-hot copy of the read pointer beside it and selects the entry by an
AND-OR, which takes the decode and most buffers off the path. The top
testbench passed all eleven runs on the change.

2 Result
========

The figures before and after are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 442142b
     - d95481d
   * - clk_core WNS, ps
     - -69.4
     - -9.6
   * - clk_flash WNS, ps
     - 127.0
     - 47.9
   * - clk_fab WNS, ps
     - 1,484
     - 1,457
   * - TNS, all paths, ps
     - -132.6
     - -39.6
   * - placed cells (taps, fill and macros left out)
     - 37,510
     - 38,740

The worst clk_core paths at d95481d are the bank read path (bank 7's
``rd_out`` to ``u_reasm.u_buf.data_q``, -9.6 ps over 280 um), the
tracker's tag compare (-4.1 ps) and ``cmd_data`` into the command queue
(-3.2 ps). The bank read path is the one that the plan's risk list names,
and an early clock on the banks, which the plan asks for on account of hold,
also gives it setup margin. Paths from ``scan_en``, which the flow leaves
free, are left out of these figures; with them the worst slack was
-13.1 ps. Hold was not repaired at placement.
