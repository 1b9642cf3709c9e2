=================================
Run 15: program table as a column
=================================

1. Result
=========

The program table is now 88.83 x 92 um, as tall as a slice, with its four
macros in one column at its centre. It stands at 53.2% utilization after
its clock tree, meets setup with +36.2 ps at placement and +18.2 ps after
the clock tree, and hold with +10.0 ps at the fast corner.

2. Cause
========

The table was 119.07 um wide, because its macros formed a row of two pairs
along its north edge (run record 4). At the west end of the middle band
that left 1.1 um between the table and the L1.5's west group, so the ring
nodes and the miss arbiter had no room of their own (run record 5).

3. Fix
======

The two mirrored pairs are stacked in a column at the centre, with the AXI4
logic to the west and the request and fill logic to the east, and the
width follows from 54% at the clock stage in the same way as the slice's.
The AXI4 ports also came to the new RTL, in which the burst constants are
driven at the top and ``axi_araddr`` is the line address (bits 43 to 6),
so the constraints and the structure list no longer name the constant
outputs.

===================================  ==============  ==============
Figure                               Run 9           Run 15
===================================  ==============  ==============
Outline                              119.07 x 68.0   88.83 x 92.0
Cells (synthesis)                    9,151           9,182
Utilization after placement          49.2%           50.4%
Utilization after the clock stage    not run         53.2%
Worst setup slack, placed            +54.5 ps        +36.2 ps
Worst setup slack, clock stage       not run         +18.2 ps
Worst hold slack, fast corner        not run         +10.0 ps
SLVT share, clock stage              not run         3.7%
===================================  ==============  ==============

Run 15 also carries the AXI4 input budget of 500 ps that run 19 set (run
record 9).
