==================================================
Runs 72, 73, 76 and 77: base 1.1 with spare cells
==================================================

1. Result
=========

Base 1.1 is release 1.0's RTL laid out again with spare cells at every
level (the plan, section 15). Four builds decided its flow. Run 72 placed
the first spares and showed two faults in the spare stage, run 73 rebuilt
the slice with the stage mended, run 76 rebuilt every level after sign-off
found three slice ports without a buffer, and run 77 routed the slice again
with setup margins, since the top met the slice's fetch inputs at +0.9 ps. The figures below are the
flow's own, on the open extractor's parasitics of the final database, with
release 1.0's (run 70) beside them.

============================  ==============  ==============  ==============  ==============
Figure                        Slice, 1.0      Slice, run 77   Table, 1.0      Table, run 76
============================  ==============  ==============  ==============  ==============
Cells after synthesis         14,301          14,240          9,145           9,145
Spare cells                                   145                             87
Utilization, clock stage      53.2%           54.4%           53.4%           54.0%
Utilization, routed           56.7%           57.9%           55.3%           56.1%
Setup at SS, flow             +2.9 ps         +8.4 ps         +31.2 ps        +7.5 ps
Hold at FF, flow              +10.1 ps        +13.0 ps        +12.1 ps        +12.3 ps
Standard-cell area            3,103 um2       3,169 um2       2,041 um2       2,071 um2
============================  ==============  ==============  ==============  ==============

The program table of run 77 is run 76's. The top's figures are in run
record 26, with sign-off's.

2. Run 72: first spares
=======================

The spare stage (``flow/spares.tcl``) ran after placement at every level
with an RVT mix. It placed 145 cells in 5 groups in the slice, 87 in 3 in
the program table and 261 in 9 at the top, and raised the partitions'
utilization after placement by 0.3 points. The stage's outline and
synthesis inputs gave the frozen outlines (254.556 x 92.000 um and
88.830 x 92.000 um).

Reading the clock-stage databases showed two faults in the stage.

* The clock stage's repair split every tie net. It added 265 ``TIELOx1``
  cells in the slice and 159 in the program table, and left 16 of each
  group's 69 inputs on the group's own tie cell, with the others on tie
  cells named after the cell they tie. A change in metal could not use
  those. The stage now marks the spare gates, the tie cell and the tie net
  so that repair leaves them alone. The spare register stays unmarked, since
  a marked register stops the tree builder.
* The spare register took the clock net of its nearest scan flop, and three
  of them (``tag_west``, ``merge_table``, ``axi_master``) landed behind
  clock gates, where a new register would hold its value while the gate is
  shut. The stage now takes the clock port's own net, ahead of every gate.

The top's spread rule (100 um grid, 150 cells within 30 um) placed one
group only, since most grid points fall in the partitions or on macros. It
was changed to an 80 um grid with 80 cells within 25 um, which gives 8
spread groups over the middle band and the band gaps, 16 groups and 464
cells in all.

The first metal-only ECO on this slice missed setup by 76.6 ps (run
record 25).

3. Run 73: the slice again
==========================

The slice was rebuilt from its spare stage with the stage mended and the
spares in LVT (the plan, section 15.1, gives the reason). The clock-stage
database kept 6 tie cells (one a group and the RTL's own), the floorplan
check passed with every spare rule, and the flow closed at +2.5 ps of setup
and +12.6 ps of hold. The equivalence checker proved the clock-stage
netlist, spares included, equal to the RTL (EQUIVALENT).

4. Run 75: a slice port without a buffer
========================================

Sign-off of run 73's slice (started in run 75, stopped after its layout
checks) failed one item:

::

    FAIL  electrical   12 of 13 items passed, 257 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            fill_beat, fill_handle[8], fill_line[9]

The placement stage's setup repair had rebuilt the port buffers of these
three inputs into the logic behind them (``remap`` cells on the port nets),
already in ``place.def``. Release 1.0's synthesis had given that repair other
logic there. The placement stage now puts a buffer back beside the pin of
any port that meets logic, and every later stage refuses such a port
(``check_port_buffers``). The check was seen to fail on a copy of the
slice's DEF with an AND gate planted on ``fill_beat``'s net, and on the top's
clock stage, where its first form also refused ``rst_n`` with two buffers;
that form was relaxed to refuse only logic, as sign-off's item does.
Layout, placement, grid, size, structure, design, LVS, parasitics, corners
and slack had passed on that slice before the run was stopped.

5. Run 76: every level again
============================

Every level was rebuilt with the port buffers kept. The placement stage put
buffers back on ``fill_beat``, ``fill_handle[8]`` and ``fill_line[9]``, no
other stage found a bare port, and the floorplan check passes at all three
levels (``check-floorplan-LEVEL``), spare rules included. The slice's setup
margin fell to +1.4 ps at the flow's extraction, against release 1.0's
+2.9 ps; sign-off's figure is in run record 26.

6. Run 77: setup margins in the slice
=====================================

Run 76's top met the slice's fetch inputs with the least slack of the
design, +0.9 ps of setup and +0.3 ps of hold at the flow's extraction, on
``fetch_req_valid[12]`` and ``[13]`` into slice 3. The slice's own sign-off
had +3.2 ps of setup on its fetch inputs (release 1.0's slice had +6.6 ps),
and the top's port buffer and wire come out of that margin. The slice's
repair after global routing now aims at +6 ps and its timing ECO at +8 ps
(``flow/fetch_slice/setup.tcl``). Only those two stages were run again, on
run 76's clock-stage database, since the margins change nothing before them.
The slice closed at +8.4 ps of setup and +13.0 ps of hold, with 14 um2 less
cell area than run 76.

7. Not run
==========

* Runs 72, 73 and 75 were not signed off whole.
* The tie-net split of run 72 was read from its databases, which later runs
  replaced; its figures are not in a report that is kept.
