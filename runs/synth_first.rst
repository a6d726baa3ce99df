.. ============================================================================
.. synth_first.rst : first synthesis cell counts and the output FIFO depth
.. ============================================================================

=======================================
First synthesis and output FIFO depth
=======================================

1 Cell counts
=============

Both levels were synthesized at 1.0 GHz with the slow-corner libraries
(LVT, RVT and SLVT) from the first complete RTL, with registers kept by name
and the lanes as black boxes at the top. The counts are the synthesis tool's
cell counts, macros left out, and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - Cells
     - Registers
     - Estimate
     - Commit
   * - ``dcmp_lane``, depth 16
     - 17,154
     - 5,888
     - 22,000
     - 296dee7
   * - ``dcmp_top``, own cells
     - 23,525
     - 10,323
     - 18,000
     - d224c29

The lane was 22% under its estimate and the top 31% over it.

2 Output FIFO depth
===================

The lane was synthesized at three depths from copies of commit f1370cd,
with the depth set by a parameter on the copy. The results are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``OUT_FIFO_DEPTH``
     - Cells
     - Against 22,000
   * - 8
     - 17,123
     - -22%
   * - 16
     - 18,103
     - -18%
   * - 24
     - 18,843
     - -14%

Each entry costs about 108 cells, so 22,000 would need about 53 entries,
outside the accepted range of 8 to 24. The depth was set to 24, the value
nearest the estimate, which brings the lane within 15% of it.

3 Causes of the differences
===========================

The lane's count is under its estimate, but a third of its cells are flops
(6,486 registers at depth 24), which are large cells. Its cell area with
scan flops is 3,780 um2, against about 3,100 um2 that the plan's outline of
78 by 100 um holds at 54% beside the four banks, so the lane's outline is 88
by 113 um.

The top is over its estimate because of three stores of flops. The packer's
12 words per lane (the plan review's R1 raised them from 4) take 3,841
registers, the ingress FIFO's 16 beats of 166 bits take 2,884, and the
reassembly datapath takes 2,908. Together they are 93% of the top's
registers. Neither level was padded or cut to meet its estimate.

The top's own count stays within the size bound of the specification's
limits (36,000 cells, 1.5 times that in synthesis). The figures after scan
insertion and placement are in the run table.
