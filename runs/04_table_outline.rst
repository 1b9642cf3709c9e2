===================================
Runs 6 and 9: program table outline
===================================

1. Result
=========

The placed program table meets timing with +54.5 ps of worst setup slack,
and its utilization is 49.2%, inside the floorplan check's window of 42% to
54% before the clock tree.

2. Cause and fix
================

The first outline was 115 um wide and 100 um tall, the height of the middle
band. With 9,016 cells its rows were 29.5% full. The four table macros form
a row of two mirrored pairs along the north edge, which fixes the width, so
the height was made to follow the cells: the outline holds the cell area,
grown by the 20% that the clock tree and repair are expected to add, at 54%.

===========================  ==============  ==============
Figure                       Fixed height    Derived height
===========================  ==============  ==============
Core                         113 x 98 um     117 x 66 um
Utilization after placement  29.5%           49.2%
Worst setup slack            met             +54.5 ps
===========================  ==============  ==============

A first try at the derived height gave 55.1%, because the row pieces beside
the macros were narrower than 12 um and were dropped. The core was widened
to keep them.
