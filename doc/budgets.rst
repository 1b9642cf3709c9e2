==========================
Whaleback-L1I port budgets
==========================

1. Basis
========

Each partition is timed alone against budgets at its pins. The budgets are
derived from the top floorplan, in which the slices of cores 0 and 1 fill the
north band, those of cores 2 and 3 the south band, the program table sits at
the west end of the middle band and the fill broadcast register at the die
centre. Every budget is an input or output delay in ``func`` and ``shift``
alike, counted from the mean clock arrival at the partition's registers, with
a minimum of 0. The scan ports alone differ between the modes (section 9).

The placed top floorplan gives the positions below, in um from the die's
south-west corner.

==============================  ============================  ======================
Object                          Position                      Size
==============================  ============================  ======================
Die                             0 to 600.5, 0 to 300.2        600.5 x 300.2
Slices of cores 0 and 1         x 5.0 and 341.8, y 203.3      253.7 x 92.0
Slices of cores 2 and 3 (MX)    x 5.0 and 341.8, y 5.1        253.7 x 92.0
Slice logic                     slice x 109.7 to 144.0        34.3 wide
Program table                   x 5.0, y 104.2                88.8 x 92.0
Ring nodes 0 and 1              x 93.9 to 125.2, middle band  31.4 wide
L1.5 west group                 x 125.2 to 280.2, y 108.0     155.0 x 84.0
L1.5 centre column              x 280.2 to 320.2              40.0 wide
L1.5 east group                 x 320.2 to 475.2, y 108.0     155.0 x 84.0
Fill broadcast register         x 262 to 291, by the placer   around the centre
==============================  ============================  ======================

The miss arbiter and the broadcast register are left to the placer. It puts
the arbiter in the north band gap near the die centre (x 271 to 304),
between the four slices' miss ports and the L1.5 pipeline, and the
broadcast register along the west side of the centre column.

Wire delay is estimated for a repeated M5 or M6 route at the slow corner. With
the kit's 19 ohm/um and 0.17 fF/um on M5 and a BUFx6f (SLVT) every 80 um, a
stage takes about 36 ps, so routes are budgeted at 50 ps per 100 um with the
5% derate and some detour. The cell figures below are those of the slow
corner with the 5% derate.

==========================================  ======
Figure                                      ps
==========================================  ======
Clock period                                888
Setup uncertainty                           27
Top port buffer (BUFx2, first placement)    26
Driver slew at the top pin (same)           4
SDFHx1 setup                                33
Flop clock-to-output                        60
Repeated route, per 100 um                  50
==========================================  ======

2. Partition outlines
=====================

2.1 Fetch slice
---------------

Utilization is the standard-cell area A, taps and ties included, over the
rows left once macros, their halos and the blocked channels are taken out.
It is judged after the clock tree and its repair, which add cells that
placement does not see. The slice is a single row of its ten macros, 92 um
high (a core of 332 rows, 89.64 um). Rows are cut in the strips of 2.94 um
over and under the data macros, because the strap pitch cannot feed them,
so cells stand only in the span between the two banks' data macros, around
and between the two tag copies. With a data block of width D on each side
and the tag copies blocking T, the core width is

    W = 2 D + (A / 0.54 + T) / 89.64 um.

A is the synthesized cell area with the scan flops' growth, raised by the
17% that placement, the clock tree and hold repair were seen to add on this
netlist (2,492 um2 to 2,880 um2 on the first outline). The figures are
listed below.

==================================================  ==========================================
Quantity                                            Value
==================================================  ==========================================
Data block D, two pairs 2 um apart and inner halo   89.88 um
Tag blocked T (two copies of 18.72 x 27.48 um)      1,029 um2
Cell area A at the clock stage (13,869 cells)       2,916 um2
Rows needed at 54%                                  5,400 um2
Core width W                                        251.53 um
Span between the banks' data macros                 71.77 um
Logic between the tag copies                        34.33 um
Outline with margins                                253.69 x 92.00 um
==================================================  ==========================================

The first outline (267.25 um) set the logic 50 um wide so that the 684 fetch
and drain pins fitted over it, and left the slice at 36.4%. The pins now
spread over the whole north edge on M5, which passes over the macros because
they block only M1 to M4. Each group is spread evenly over its stretch, as
listed below. M5 has a 48 nm pitch and 24 nm wires, so every pin has at
least five tracks to itself.

=====================================  =====  ===================  =========
Stretch of the north edge              Pins   x in the slice (um)  Pitch
=====================================  =====  ===================  =========
Responses of ports 0 and 1             272    1.08 to 109.68       0.40 um
Requests and ready, all ports, drain   140    109.68 to 144.01     0.25 um
Responses of ports 2 and 3             272    144.01 to 252.61     0.40 um
=====================================  =====  ===================  =========

The requests lie over the logic because their F0 skid paths are the
slice's tightest. A response pin is driven by its F4 register through one
buffer, and the farthest is about 110 um from the logic. The 412 pins toward
the top's centre (miss, fill, retirement, registers, clock, reset and scan)
stay on the south edge, over the logic and both tag copies (71.8 um).

2.2 Program table
-----------------

The program table has the slice's height, so that it fills the middle band
and leaves strips of 7.1 um above and below it for the top's east to west
routes. Its four macros stand in one column at its centre, two mirrored
pairs stacked 2 um apart (45.44 x 88 um with halos), with the AXI4 logic to
the west and the request and fill logic to the east. Rows are cut in the
strips above and below the column. The width follows from

    W = 45.44 + A / (0.54 x 89.64) um,

with A = 1,994 um2 (9,149 cells, by the slice's 17% growth), which gives
86.67 um and an outline of 88.83 x 92.00 um. The AXI4 pins take the west
edge and all others the east edge, both on M4.

3. Fetch and drain ports
========================

The statement of work sets 578 ps of outside delay at the top's fetch pins,
which leaves 310 ps between a top pin and a slice register. That time holds
two port buffers, because sign-off asks for a buffer at every port of every
level: the top's, in the 5 um strip at the die edge, and the slice's, at its
own pin. The slice pin lies straight under the top pin (the top places each
core's pins over its slice's pins), so the wire between them is a few um.

The input budget at a slice pin is built up as follows.

=================================================  ======
Part                                                ps
=================================================  ======
Outside delay at the top pin                        578
Driver slew into the top's port buffer              4
Top port buffer                                     26
Edge strip to the slice pin                         1
Margin for a buffer placed off the pin              41
Input arrival at the slice pin (budget)             650
=================================================  ======

The slice then has 888 - 650 = 238 ps for its own port buffer, the F0 skid
logic, the SDFH setup and the uncertainty, which is 178 ps for the buffer and
logic. The response side is the mirror image: a slice output is due 650 ps
before the edge, so the F4 register, its port buffer and the top's buffer
must deliver the data 578 ps before the edge at the top pin.

``drain_req_*`` leaves on the same edge stretch as the fetch ports and gets
the same 650 ps. ``drain_ack`` arrives 445 ps after the edge at the top and
passes the same buffer and margin, so the slice sees it at
445 + 72 = 517 ps, rounded to 520 ps.

4. Links between partitions
===========================

Where one partition drives another with no register between them, the two
budgets must leave the wire its time. With an output delay X at the driver,
an input delay Y at the receiver and a route of w ps,

    (888 - 27 - X) + w + (888 - 27 - Y) <= 888 - 27,

so X + Y >= 861 + w. The retirement signals are such links: the program
table drives ``retire_valid``, ``retire_handle`` and ``retire_free`` straight
into all four slices, and takes ``retire_drained`` and ``retire_done`` straight
from them. In the present floorplan the farthest slice pin lies about 460 um
of route from the program table's east edge, so w is about 230 ps and X + Y
must reach 1091 ps. Both sides get 560 ps, 29 ps over that.

5. Links through the top's registers
====================================

The miss, fill and request paths pass a register of the top's own logic near
the die centre. The partition budget then covers the route and the top's
logic on its side of the register.

==========================  ==========================  ========  ========  ======
Interface                   Other end                   Route um  Route ps  Budget
==========================  ==========================  ========  ========  ======
Slice ``miss_*`` out        miss arbiter, centre        220       110       420
Slice ``miss_ready`` in     miss arbiter, centre        220       110       420
Slice ``fill_*`` in         broadcast register, centre  220       110       420
Table ``pt_fill_*`` out     L1.5 fill queue, centre     206       103       400
Table ``pt_req_*`` in       L1.5 pipeline, centre       206       103       400
==========================  ==========================  ========  ========  ======

For the fill broadcast the top's side holds the register's clock-to-output
(60 ps), the route (110 ps) and a 256-bit fan-out of two buffer levels, about
100 ps more, against the 420 ps budget.

6. AXI4 ports
=============

The AXI4 ports pass only the top's port buffer and the 5 um to the table's
west edge, as the fetch ports do. The table's budgets at these pins are
built up as follows, with the figures measured on the top after its clock
stage.

==========================================  ======  ======
Part                                        In      Out
==========================================  ======  ======
Top budget at the die pin                   400     400
Pin, port buffer and strip                  75
Table's registers clocked ahead of the top  35
Margin for the buffer on the top's side             50
Budget at the table's pin                   510     450
==========================================  ======  ======

The top's tree is balanced to the partitions' insertion delays, but it
still clocks the table's registers 32 to 42 ps before the mean of its own
(in the runs so far), which is the reference of the top's budgets. An input
of the table therefore loses that time and an output gains it. With the
first budget of 450 ps the top missed ``axi_arready`` into the table by
30.3 ps after its clock stage.

7. Register interface and reset
===============================

``reg_*`` and ``init_done`` run between each partition and its ring node,
which the top places beside it, and get 300 ps. The partitions' ``rst_n`` is
the synchronized core reset from the last stage of the top's reset tree,
which is placed at the partition, and gets 300 ps as well.

8. Asynchronous reset at the top
================================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs with no port budget. At
the top, ``rst_n`` reaches the core reset synchronizer and the request
synchronizers of the six ring nodes, and ``ring_rst_n`` reaches the ring
reset synchronizer and the 18 ring-side synchronizers of the nodes. Each is
bounded to its own domain's period there (888 ps and 5 ns) by
``set_max_delay -ignore_clock_latency`` and has no hold check, because a
synchronizer releases it.

``rst_n`` also forces ``fetch_req_ready``, ``axi_arvalid`` and
``axi_rready`` low through an AND gate at the pins. These are the only paths
from an input straight to an output, and they are bounded as follows.

=================================  ==========================================
Rule                               Value
=================================  ==========================================
Bound, ``rst_n`` pin to each of    888 ps (one core period)
the three outputs
Longest such path, top after its   750 ps (``fetch_req_ready[15]``)
clock stage
=================================  ==========================================

The integrator may therefore take these outputs as low from 888 ps after
``rst_n`` falls at its pin, and until the reset is released. The route
crosses the die from the west edge to the far corners, which a one-cycle
bound allows. The first placement timed these paths as inputs to outputs
inside the 578 ps and 400 ps port budgets, which left them 310 ps and
missed by 247 ps. The timer takes an output's external delay off a bound
that ends at that output, so the SDC adds the output budget back to each
bound.

9. Scan ports
=============

In ``shift`` both clocks run at 10 ns and the scan ports get 4.0 ns, as the
statement of work sets. Outside ``shift`` the scan ports carry no data, but
they still need a delay so that no endpoint goes untimed. They get 100 ps.
The top's pins of the slices' chains lie on the north and south edges in
the gaps between the two slices of a band, so that a chain of slice 1 or 3
does not cross the die. On the west edge they missed this budget by 97 ps.

10. What was measured
=====================

The first driver slew and port buffer figures come from the first placement
of the top, with ideal clocks. The AXI4 port path, the clock offset and the
reset arrival come from the top after its clock stage, with the partitions'
views written after their own clock trees. There the fetch inputs took 78 ps
from the pin to the slice (a hold buffer of 40 ps included), against the 72
ps of section 3, and still met with the slice's own spare. The wire figures
are estimates, to be replaced by the routed top's extracted figures, and
every figure that passes a memory macro rests on its typical-only view.

11. Generated pin and budget tables
===================================

The pin order, the port budgets and the clock arrival of both partitions are
written from their routed databases by ``make budgets`` into
``doc/generated``. Each file opens with a line that names the generator,
the databases it was read from and the make target, and is written again
rather than edited when a partition changes. The files are listed below.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``fetch_slice_pins.csv``    one row for each signal pin of the fetch slice
``program_table_pins.csv``  one row for each signal pin of the program table
``partition_budgets.csv``   one row for each budget and direction of a partition
``partition_clocks.csv``    clock arrival at the registers, by partition and
                            corner
==========================  =====================================================

11.1 Pin order
--------------

A pin's side is the die edge that its shape touches. Pins are numbered along
each edge from its west end (north and south edges) or its south end (east
and west edges), and supply pins are not listed. The columns are given
below.

=============  ===========================================================
Column         Meaning
=============  ===========================================================
``side``       N, E, S or W
``order``      position along the edge, from 1
``pin``        port name, one bit a row
``direction``  input or output
``layer``      metal layer of the pin shape
``x_um``       centre of the pin shape, from the partition's west edge
``y_um``       centre of the pin shape, from the partition's south edge
=============  ===========================================================

The slice has 684 pins on its north edge and 412 on its south edge, all on
M5, and the program table 309 on its west edge and 423 on its east edge,
all on M4, as section 2 plans them. The tables are read from release 1.3's
databases (run 90). The floorplan fixes the order of the slice's north-edge
pins, but the placer orders its south-edge pins, so 411 of their places
differ from release 1.2's. The program table's layout is that of release
1.2, pin for pin; 413 of its 732 pins lie at other places on their edges
than in release 1.1, which was not analysed.

11.2 Port budgets
-----------------

Each row holds one port budget of the partition's sign-off configuration in
one direction. The columns are given below.

=============  ===========================================================
Column         Meaning
=============  ===========================================================
``ports``      name patterns of the budget, as in the configuration
``direction``  input or output
``modes``      modes in which the budget holds
``min_ps``     least input or output delay, from the reference
``max_ps``     greatest input or output delay, from the reference
``pins``       number of pins of that direction that the patterns name
=============  ===========================================================

The generator stops, and writes nothing, when a budget names no pin, when a
pin has two budgets in one mode, or when the corners disagree on the pins.
``make budgets-fault`` shows this on a copy of the slow-corner table without
``drain_ack``. Clock pins take no budget. ``scan_en`` has none in the
sign-off configurations either, so its budget stands only in the
constraints, with the scan ports' figures of section 9.

11.3 Clock arrival
------------------

The reference of every budget is the mean clock arrival at the partition's
registers, with memories and clock gates left out, each register's arrival
taken midway between early and late. Every corner is read in a session of
its own, as sign-off times it, with the functional constraints and the
extracted parasitics of the routed database. The arrival counts from the
edge at the partition's ``clk`` pin and includes the ``BUFx2_ASAP7_75t_R``
that the constraints place in front of it. The columns are given below.

================  ===========================================================
Column            Meaning
================  ===========================================================
``corner``        slow (SS), typical (TT) or fast (FF)
``registers``     number of register clock pins
``min_ps``        earliest register arrival
``mean_ps``       mean arrival, the reference of the budgets
``max_ps``        latest register arrival
``reference``     the register that the constraints name as the reference
``reference_ps``  arrival at that register
================  ===========================================================

From release 1.1 the registers include the spare registers (the plan,
section 15), five in a slice and three in the program table, since they are
sinks of the clock tree.
