===================================
Run 1: first placement of the slice
===================================

1. Purpose
==========

The flow scripts were first run before the slice RTL had its body, on a
netlist with the slice's real ports and macros and plausible register
volume, kept in the build folder only. The run decided how the pin channels
are kept free of cells.

2. Failure and fix
==================

The floorplan first covered each pin channel with a hard placement blockage.
Tap and end-cap cells were still placed in the rows under the blockages, and
the placement check refused all 2,944 of them (the router's lines are in
``tools/logs/placement_check.txt``).

The blockages were replaced by cutting the rows: the tap insertion drops
every row piece narrower than the widest allowed empty channel (12 um), so
pin channels and the gaps between macros carry no rows at all, and the
utilization by the plan's definition counts only rows that are left.

======================  ===================  ===================
Figure                  Blockages            Rows cut
======================  ===================  ===================
Placement check         2,944 faults         clean
Worst setup slack       not reached          +24.0 ps
======================  ===================  ===================

3. Not checked
==============

Nothing of this netlist's timing carries over to the real slice. Only the
scripts' behaviour was judged.
