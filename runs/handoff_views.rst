.. ============================================================================
.. handoff_views.rst : release views of both levels and the top's model
.. ============================================================================

==============================
Hand-off views of both levels
==============================

The chip's top level takes the aggregator top as one block. ``make
handoff`` (``tools/handoff.mk``) writes its views and those of the decoder
lane from the signed-off final databases into ``build/handoff/``, with a
manifest, and ``make handoff-compare`` times the top's Liberty model
against flat timing of the routed top. Both ran at commit bc32b30, on four
jobs of one thread each, with ``make handoff-bad`` after them.
``build/dcmp_*/pnr`` was being rebuilt at the time, so ``HANDOFF_SOURCE``
named a read-only copy of the signed-off results of both levels. Their
stage signatures had the following SHA-256 prefixes: lane ``final.sig``
e94e9a111087, lane ``views.sig`` 7691404ad38d, top ``final.sig``
12b8ef914667.

1 Views
=======

Each level's folder holds the files in the following table. Corner names
are the flow's: slow is SS, typical TT and fast FF.

=========================  ============================================
File                       Made by
=========================  ============================================
``LEVEL.gds``              copy of the signed-off ``final.gds``
``LEVEL.lef``              the lane's own abstract, copied, and the
                           top's, written from ``final.odb`` with every
                           used layer (M1 to M9) blocked over the block
``LEVEL_CORNER.lib``       the lane views that the top was signed off
                           with, copied, and the top's model, written
                           from ``final.odb`` and ``final.spef`` with
                           the lanes by their Liberty, one corner a
                           session
``LEVEL.v``                copy of ``final.v``
``LEVEL_CORNER.spef``      copy of ``final.spef`` for each corner
``LEVEL_MODE_CORNER.sdc``  constraints of func or shift resolved at the
                           corner and checked alone
=========================  ============================================

The kit has a single set of extraction rules (``rcx_patterns.rules``, one
density model), so the three SPEF files of a level are one extraction
under three names. The banks and the lanes' register files are empty cells
in the GDS, since the kit has no layout for them. The three targets took 2
min 2 s together. The top's Liberty sessions took 21 to 23 s each, the SDC
sessions 4 to 13 s and the comparison's flat sessions 14 to 17 s.

2 Constraints
=============

The SDC files count port budgets from the mean clock arrival at the
registers: after the tree, ``at_mean_arrival`` gives each delay a
``-reference_pin`` on the register nearest the mean. The hand-off session
reads the SDC as sign-off does (``SIGNOFF_MODE``, the mode's
``SCAN_EN_CASE``, ``clock_tree_built`` set) on the final database and its
extraction at one corner, writes it with ``write_sdc``, and replaces each
reference pin by its propagated arrival at that corner: the late arrival
for input ``-max`` and output ``-min``, the early one for input ``-min``
and output ``-max``, as the timer uses them. A second session reads the
written file alone and compares the setup and hold slack of every port.

With the common-path credit off, every port agreed to 0.001 ps at all 12
mode and corner pairs (772 slacks of 387 lane ports, 1,388 of 740 top
ports). With the credit on, the signed-off reading also credits the clock
path that the reference register shares with each port's own register,
which a number cannot carry, so the stand-alone files are more
pessimistic at some ports. The largest loss and the worst port slacks of
the stand-alone files are listed in the following table, in ps. Both
modes gave the same figures.

=========  ======  ==========================  ===========  ==========
Level      Corner  Largest credit lost         Worst setup  Worst hold
=========  ======  ==========================  ===========  ==========
dcmp_lane  SS      8.91 (``lout_data[39]``)    85.12        30.85
dcmp_lane  TT      23.94 (``scan_out[5]``)     214.99       18.65
dcmp_lane  FF      4.01 (``lout_data[26]``)    255.26       9.56
dcmp_top   SS      56.09 (``hst_tdata[139]``)  7.54         22.10
dcmp_top   TT      26.54 (``ahb_hrdata[16]``)  134.66       14.57
dcmp_top   FF      27.80 (``ahb_hrdata[18]``)  167.14       2.34
=========  ======  ==========================  ===========  ==========

Worst setup is that of the func mode. In shift it is over 3.7 ns. The
worst port slacks equal the signed-off ones at every corner. The check
also fails a file that holds a tool path, a variable, ``source`` or a
sign-off procedure. ``make handoff-bad`` feeds it two copies of the
lane's func file at SS, and it failed on each as it must::

    FAIL max lout_credit: slack 210.0179 signed off, 205.0179 stand-alone
    FAIL line 1189 of the file holds 'source'

OpenSTA (``sta``) also read the func SS files without an error. On the
lane's netlist and extraction its worst setup and hold slacks were 85.09
and 30.94 ps, and on the flat top 7.72 and 22.02 ps.

3 Top's model against flat timing
=================================

Each figure is taken from the worst setup path of a port. Input setup is
the time before the capturing clock edge at the clock port by which the
input must arrive, and output delay the latest arrival after the
launching edge. Where the worst path runs from port to port, its delay is
given instead. The flat session reads both levels' netlists, the top's
SPEF and the lane's SPEF at each lane with ``read_spef -path``. The model
session reads the top's Liberty model in a wrapper of one instance. Both
read the same stand-alone SDC, with clock uncertainty set to 0. Every
port of the top was timed this way in both modes at SS and FF, and the
table below lists the sampled ports of each interface in func mode. The
shift figures agree with them to 0.01 ps.

==============  ============  ========  =======  ==========  ========  =======  ==========
Port            Figure        Model SS  Flat SS  Difference  Model FF  Flat FF  Difference
==============  ============  ========  =======  ==========  ========  =======  ==========
fin_tvalid      input setup   259.82    259.89   -0.07       131.17    131.22   -0.05
fin_tdata[0]    input setup   48.57     48.59    -0.02       -20.13    -20.15   +0.02
fin_tdata[127]  input setup   104.14    104.30   -0.16       11.42     11.42    +0.00
fin_tlast       input setup   123.06    123.18   -0.12       9.62      9.65     -0.03
fin_tready      port to port  161.60    161.46   +0.14       92.21     92.13    +0.08
cmd_valid       input setup   9.90      10.58    -0.68       -19.65    -19.02   -0.63
cmd_data[0]     input setup   23.93     24.40    -0.47       -24.57    -24.17   -0.40
cmd_data[63]    -             no path   no path  -           no path   no path  -
cmd_ready       output delay  716.83    716.47   +0.36       414.58    414.39   +0.19
hst_tready      input setup   5.46      5.59     -0.13       -7.31     -7.15    -0.16
hst_tvalid      output delay  747.65    747.29   +0.36       467.07    466.50   +0.57
hst_tdata[0]    output delay  695.99    695.21   +0.78       393.80    393.28   +0.52
hst_tdata[255]  output delay  696.62    696.15   +0.47       392.57    392.32   +0.25
hst_tlast       output delay  672.60    671.67   +0.93       398.20    397.99   +0.21
ahb_hsel        input setup   -72.09    -71.80   -0.29       -84.55    -84.28   -0.27
ahb_haddr[0]    input setup   -18.01    -17.82   -0.19       -60.96    -60.71   -0.25
ahb_hwdata[31]  input setup   -118.74   -118.55  -0.19       -107.05   -106.80  -0.25
ahb_hreadyout   -             no path   no path  -           no path   no path  -
ahb_hrdata[0]   output delay  897.36    896.94   +0.42       488.63    488.29   +0.34
scan_en         -             no path   no path  -           no path   no path  -
scan_in[0]      input setup   -80.79    -80.37   -0.42       -89.59    -89.22   -0.37
scan_in[48]     input setup   451.44    451.64   -0.20       192.39    192.56   -0.17
scan_in[50]     input setup   301.12    301.22   -0.10       161.42    161.48   -0.06
scan_in[60]     input setup   18.02     18.12    -0.10       4.32      4.43     -0.11
scan_out[0]     output delay  827.07    826.29   +0.78       452.07    451.36   +0.71
scan_out[48]    output delay  802.38    801.78   +0.60       446.53    446.08   +0.45
scan_out[50]    output delay  736.81    736.23   +0.58       487.06    486.76   +0.30
scan_out[60]    output delay  765.74    765.12   +0.62       462.94    462.58   +0.36
==============  ============  ========  =======  ==========  ========  =======  ==========

``fin_tready`` is reached from ``rst_flash_n`` through gates alone, and
``scan_en`` is held by the mode's case analysis. ``cmd_data[63]`` and
``ahb_hreadyout`` have no timed path in either view.

A first comparison, run while the script was written, read the model
without the SDC's derates, on the view that a model carries its own.
Output delays then came out up to 45 ps short of flat at SS and 23 ps at
FF, about 5% of each figure, while input setup agreed within 2.6 ps. The
model's delay arcs are written without derates and its setup arcs with
them, so the derates must be applied to the model's instance, as the top
applies them to its lanes. The worst difference over every port, by
interface, before and after is given in the following table, in ps.

=========  ============  ============================  ========================
Interface  Figure        Model without derates (SS)    Model with derates
=========  ============  ============================  ========================
fin        input setup   -1.2                          -1.1 (``fin_tdata[48]``)
fin        port to port  -7.8                          +0.1 (``fin_tready``)
cmd        input setup   -1.2                          -0.8 (``cmd_data[6]``)
cmd        output delay  -33.8                         +0.4 (``cmd_ready``)
hst        input setup   -0.5                          -0.2 (``hst_tready``)
hst        output delay  -35.2                         +1.0 (``hst_tdata[161]``)
ahb        input setup   +2.6                          -0.4 (``ahb_hwdata[26]``)
ahb        output delay  -45.1                         +0.7 (``ahb_hrdata[26]``)
scan       input setup   -1.2                          -0.8 (``scan_in[4]``)
scan       output delay  -43.1                         +1.9 (``scan_out[14]``)
rst        input setup   -                             -0.3 (``rst_fab_n``)
rst        port to port  -7.6                          +0.1 (``rst_flash_n``)
=========  ============  ============================  ========================

The first comparison did not yet tell port-to-port paths apart, and its
worst reset input was such a path, so the reset inputs' own setup figure
of that run is not given.

With the derates, 690 of the 737 ports were timed in both views in each of
the four sessions, and every difference lay between -1.06 and +1.91 ps.
``rst_core_n`` ends on a crossing bound in both views, and 46 ports have
no timed path in either (42 bits of ``cmd_data``, ``ahb_htrans[0]``,
``ahb_hreadyout``, ``ahb_hresp`` and ``scan_en``). No port was timed by
another kind of path in the two views. The flat session drops the coupling
capacitance on the lanes' port nodes (``read_spef -path``), worth a few
tenths of a ps at a lane port. The rest of the differences was not traced.

4 Estimates
===========

The banks (``fakeram7_256x256``) and the register files
(``fakeregfile_128x64``) have a typical timing view only, derated by 10%
at every corner. Their register stages were traced from every port on all
paths, with ``scan_en`` free as in the models: none of the lane's 386
ports and none of the top's 737 reaches a bank, and the 97 top ports that
reach a lane (``scan_en``, ``scan_in`` and ``scan_out`` 0 to 47) continue
on lane ports that reach none. No figure of section 3 rests on the
banks' model. Each model's minimum period is set by the worst register
path inside its level. At FF the top's worst clk_core path (377.07 ps of
slack) passes a bank, so the FF view's minimum period of clk_core
(622.96 ps) is an estimate. The clock pins' pulse-width limits were not
traced to the sink that sets them.

5 Not checked
=============

* The default source, ``build/dcmp_*/pnr``, was not used, since it was
  being rebuilt.
* Hold arcs of the model, and the TT corner, were not compared with flat
  timing.
* The checkout held other uncommitted changes to the flow, listed in the
  manifest. Of those that the sessions read, ``flow/scripts/load.tcl``
  adds procs that these sessions do not call, and ``flow/asap7.mk`` and
  the levels' ``config.mk`` change layout settings that they do not use.
* The abstract blocks every layer that the top uses over its whole area,
  as the lane's does. No chip-level route over the block was tried.
