======================================
Runs 13 and 14: slice utilization
======================================

1. Result
=========

The slice now stands at 53.3% utilization after its clock tree and repair,
inside the floorplan check's window of 52% to 56% at that stage, and at
50.6% after placement. Its outline is 253.69 x 92 um, against 269.41 um
before. It meets setup at placement with +19.8 ps and after the clock tree
with +2.5 ps, and hold with +7.0 ps at the fast corner.

2. Cause
========

Run 13 placed the slice with three fill-buffer lines on the first outline.
The check reported the following.

::

    floorplan fetch_slice: clock_gates 22, plain_flops 0, scan_flops 4113, utilization_pct 40.3
    FAIL utilization is 40.3%, outside 42% to 54% before the clock tree

The logic between the banks had been made 50 um wide only so that the 684
fetch and drain pins fitted over it at about one pin a track. The cells
needed about 34 um. The clock stage of the same run added 2.0 points, not
the 7 to 10 that the check had allowed for after placement.

3. Fix
======

The pins left the logic's width behind, and the outline was set by the
cells alone.

- The fetch and drain pins are spread evenly over the whole north edge on
  M5, which passes over the macros because they block only M1 to M4. The
  requests and drain sit over the logic and the responses over the banks
  (the port budget note, section 2.1).
- The core width is derived from the rows that 54% needs at the clock
  stage, counting only the span between the two banks' data macros, since
  the thin strips over and under the data macros have no rows. The cell
  area is the synthesized area with the scan growth, raised by 17%. That is
  what run 13 added from synthesis to the clock stage, and a first try at
  16% gave 54.4%.
- The floorplan check judges the clock-stage database, with a window of 2
  points either side of 54%, and reports the SLVT share, which must stay at
  or under 25%.

====================================  ==============  ==============
Figure                                Run 13          Run 14
====================================  ==============  ==============
Core width                            267.25 um       251.53 um
Logic between the tag copies          50.05 um        34.33 um
Utilization after placement           40.3%           50.6%
Utilization after the clock stage     42.3%           53.3%
Worst setup slack, placed             +33.6 ps        +19.8 ps
Worst setup slack, clock stage        +2.1 ps         +2.5 ps
Worst hold slack, fast corner         -5.8 ps         +7.0 ps
SLVT share, clock stage               n/a             10.9%
====================================  ==============  ==============

The slack after the clock stage is held by the F0 skid paths from
``fetch_req_valid``, which start at the 650 ps input budget.

4. Not checked
==============

No routing has been run, so whether M5 and M6 carry the response wires over
the macros without detours is not known. Routing may also add cells, which
the window of the check allows for.
