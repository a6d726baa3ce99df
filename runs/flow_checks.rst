.. ============================================================================
.. flow_checks.rst : the layout flow's own checks seen to fail
.. ============================================================================

==========================
Layout checks on bad input
==========================

1 Flow stops
============

The lane's flow through placement must stop on an unconstrained endpoint,
an SDC query that matches nothing, an illegal macro and an unconnected
supply. Each was provoked once in a scratch copy of the flow, on the lane's
synthesized netlist, with results in a folder of their own. The following
table lists the bad inputs and where the flow stopped.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Bad input
     - Message
     - Stage
   * - ``set_false_path -to [get_ports lout_nothing]`` added to the SDC
     - ``constraint query 'get_ports lout_nothing' matches nothing``
     - floorplan
   * - output delays of the ``lout_*`` ports removed from the SDC
     - ``unconstrained endpoints``, with the ``lout_*`` ports listed
     - placement
   * - a pin channel of 70 um, which pushes two banks out of the core
     - ``Cannot place u_hist_bank1.u_mem ... outside of the core``
     - floorplan
   * - the ground connection limited to the banks
     - ``22513 supply pins are unconnected, such as _19455_/VSS ...``
     - placement

The unconstrained endpoints were found only after placement, so the check
now runs at the floorplan as well.

2 Settings check
================

``make check-lane-turned`` turns the first history bank of the placed lane
from MY to R0 in a copy of its DEF and runs the settings check on it. The
check fails on that bank alone::

    FAIL orientation fakeregfile_128x64: west to east R0 MY R0 R0, target MY MY R0 R0
    settings check: 15 passed, 1 failed

The target passes only when the check fails on orientation, and CI runs it.
