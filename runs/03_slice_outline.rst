=================================
Runs 5 and 8: slice outline
=================================

1. Result
=========

The placed slice meets timing at the slow corner with scan flops, clock
gates, OCV and uncertainty, with +43.7 ps of worst setup slack and ideal
clocks. Its utilization by the plan's definition is 36.4%, against 54%
planned for the final database, and the floorplan check fails on it.

2. Cause
========

The slice is a single row of its ten macros, as the plan's data flow asks:
per bank two mirrored data pairs with a 10 um pin channel each and the tag
copy facing the logic. The macro row alone is 217 um of the 267 um core.
The logic between the banks must be at least as wide as the 684 fetch and
drain pins need on M5 (50 um at one pin a track). With 13,114 cells and
2,474 um2 after repair, this leaves the rows far emptier than planned.

3. Changes
==========

Two changes raised the figure, and neither adds logic.

==================================================  =======  ===========
Change                                              Width    Utilization
==================================================  =======  ===========
First outline, pins at every second track           287 um   26.6%
Pins at every track, logic at least 50 um wide      267 um   32.9%
Rows cut in the 2.7 um strips over the macros       267 um   36.4%
==================================================  =======  ===========

The strips over and under the data macros are thinner than the strap pitch
can feed (the grid reported rails there with no via up), so their rows were
cut with the keep-out rather than left unpowered.

4. Open
=======

54% cannot be reached with this RTL in an outline of one macro row. A
taller slice does not help, since the macros are 84 um of its 92 um. The
miss stands in ``signoff/pending``. The clock tree run (run 11) left
+3.6 ps of setup and +10.0 ps of hold at the slow corner alone.
