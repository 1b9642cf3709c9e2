=================================
Runs 16 to 20: top floorplan
=================================

1. Result
=========

The top was placed on the new partition outlines with the RTL that
registers the L1.5 pair data beside each pair, copies ``retire_handle`` at
the top and drives the AXI4 constants there. It misses setup by 26.2 ps
after placement, meets it with +3.4 ps after its clock stage, and meets hold
with +3.0 ps at the fast corner. No endpoint is left unconstrained.

2. Middle band
==============

With the slices at 253.69 um and the program table as a column of 88.83 um
(run record 8), the die stays at 600.48 x 300.24 um. The floorplan now grows
the die only if the middle band or a band of two slices no longer fits, and
reports the room left for the ring nodes.

::

    outline: die 600.48 x 300.24 um, slice 253.69 x 92.00 um, program table 88.83 x 92.00 um
    middle band: 31.37 um between the program table and the L1.5 for the ring nodes

Ring nodes 0 and 1 were placed in that gap. The plan puts the miss arbiter
there too, but the placer put it in the north band gap near the die centre,
between the slices' miss ports and the L1.5 pipeline, and it was left there
because a place at the west end would lengthen the miss paths of slices 1
and 3 by about 170 um.

The new RTL names the L1.5 pairs ``u_pair_west_beat*`` and
``u_pair_east_beat*``. Run 16 took the first four macros by name for the
west group and so placed the east pairs in the west group. The floorplan
now takes each group by its pairs' names.

3. Reset paths
==============

The reset-forced outputs had missed by 247 ps in run 10, because they were
timed inside the 578 ps and 400 ps output budgets. They are now bounded to
one core period from the ``rst_n`` pin to each output (the port budget
note, section 8).

::

    Endpoint                               Delay   Delay   Slack
    fetch_req_ready[15] (output)          888.00  749.74  138.26 (MET)

The crossing entries were checked against the clock-stage netlist. The raw
resets reach exactly the synchronizers that the RTL has, 14 flip-flops from
``rst_n`` and 38 from ``ring_rst_n``. The entry of the ring nodes' level
synchronizers named signals that the netlist does not have, and the top bit
of each slice's register status, which the slice ties low, read as an
unclocked input. Both entries were mended, and the check passes on that
netlist.

4. Scan and AXI4 budgets
========================

Two misses appeared once the partitions' views carried their clock trees.
The chains of slices 1 and 3 crossed the die to their scan pins on the west
edge and missed the 100 ps output budget by 97 ps. Their pins now lie in the
band gaps. ``axi_arready`` missed by 30.3 ps into the program table, because
the top clocks the table's registers ahead of its own, and the table's input
budget was raised from 450 to 510 ps (the port budget note, section 6).

==================================  ========  ========  ========  ========  ========
Figure                              Run 16    Run 17    Run 18    Run 19    Run 20
==================================  ========  ========  ========  ========  ========
Cells (synthesis)                   16,564    16,564    16,033    16,033    16,033
Worst setup slack, placed           -37.3     -30.6     +32.3     -9.1      -26.2
Worst setup slack, clock stage      +1.5      -30.3     -8.8      +0.4      +3.4
Total negative slack, clock stage   0         -34.6     -8.8      0         0
Worst hold slack, fast corner       -0.3      +1.0      +2.1      +4.9      +3.0
==================================  ========  ========  ========  ========  ========

Slack is in ps. Runs 16 and 17 gave the top's scan ports no budget outside
``shift``, which synthesis also saw, and run 16 had the L1.5 groups
swapped. Run 18 had the scan pins in the band gaps with the budget of 100
ps, and runs 19 and 20 the table's AXI4 budget at 500 and 510 ps.

5. Open
=======

Every placed miss since run 17 lies on one path, from ``read_upper`` of an
L1.5 pair to its 256 data registers. The select fans out to 256 multiplexers
whose registers stand outside the pair's pin channel, and its slack moves by
tens of ps between placements. The clock stage's repair meets it every time.
The fetch inputs into slice 3 meet with 3 to 7 ps after the clock stage,
with a hold buffer of 40 ps on each. Nothing is routed yet.
