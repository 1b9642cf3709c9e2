==============================
Runs 7 and 10: top placement
==============================

1. Result
=========

The top was placed with the partitions' views written from their placed
databases. Its worst setup slack is -247.0 ps, and the stage is refused
because 19 outputs are unconstrained. The failing paths are listed in
section 4 for the RTL.

2. First run
============

The first placement missed by 354 ps, on paths that the constraints got
wrong rather than on the design:

- The retirement signals run straight between the program table and the
  slices with no register, and both sides had 480 ps. That left 72 ps for a
  route of about 390 um. The budgets were derived again (the port budget
  note, section 3) and both sides now have 560 ps.
- ``scan_en`` was timed against ``clk`` into the ring domain's flops as a
  crossing. In the flow it is now also timed against ``ring_clk``, the
  crossing paths through it are false, and it has two core periods, since
  it changes only between shift and capture.
- The scan outputs had 444 ps outside ``shift``, which a chain's end at the
  far side of the die could not meet. They carry no data outside ``shift``
  and now have 100 ps.

====================================  ========  =========
Figure                                Run 7     Run 10
====================================  ========  =========
Worst setup slack                     -354 ps   -247 ps
Total negative slack                  -98.5 ns  -9.6 ns
Retirement links, worst slack         -200 ps   +158 ps
====================================  ========  =========

3. Unconstrained outputs
========================

``axi_arlen``, ``axi_arsize``, ``axi_arburst`` and ``axi_araddr[5:0]`` are
constants inside the program table. Its timing view has no arc to them, so
at the top they are endpoints with no path. Sign-off's early run finds the
same 19 endpoints. The top should drive these constants itself.

4. Paths for the RTL
====================

The longest paths after the fixes are listed below.

=========================================  ==========================================  =======
Start                                      End                                         Slack
=========================================  ==========================================  =======
``rst_n`` (pin, west edge)                 ``fetch_req_ready[12..15]``, ``axi_*``      -247 ps
``u_l15.u_pipeline.p2_valid``              ``u_fill_broadcast.fill_data[126]``         -119 ps
``u_l15.u_pair_east_beat0`` macro          ``u_fill_broadcast.fill_data[103]``         -108 ps
``u_program_table/retire_handle[2]``       ``u_miss_arbiter.holds_retire_handle``      -96 ps
``u_l15.u_pipeline.p4_way[1]``             ``u_fill_broadcast.fill_data[117]``         -85 ps
=========================================  ==========================================  =======

The raw reset forces ``fetch_req_ready`` and the AXI4 valid and ready low at
the pins. It enters on the west edge and must reach the far corners within
one core period less the 578 ps output budget, which a 600 um die does not
allow. The L1.5's way select reaches the broadcast register in one cycle
across both groups. The miss arbiter compares the table's retiring handle
behind about 400 ps of logic.

5. Not checked
==============

Clocks are ideal, the partitions' views were written with ideal clocks, and
the middle band leaves only 1.1 um between the program table and the L1.5's
west group, so the ring nodes and the miss arbiter were placed wherever the
placer found room.
