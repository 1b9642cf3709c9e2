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
a minimum of 0. The scan ports alone differ between the modes (section 6).

The placed top floorplan gives the positions below, in um from the die's
south-west corner. The figures are from the first placement and move with the
partition outlines.

==============================  ============================  ======================
Object                          Position                      Size
==============================  ============================  ======================
Die                             0 to 600.5, 0 to 300.2        600.5 x 300.2
Slices of cores 0 and 1         x 5.0 and 326.1, y 203.2      269.4 x 92.0
Slices of cores 2 and 3 (MX)    x 5.0 and 326.1, y 5.0        269.4 x 92.0
Slice logic and its pins        slice x 110 to 160            about 50 wide
Program table                   x 5.0, y 116.1                119.1 x 68.0
Fill broadcast register         die centre, 300.2, 150.1
==============================  ============================  ======================

Wire delay is estimated for a repeated M5 or M6 route at the slow corner. With
the kit's 19 ohm/um and 0.17 fF/um on M5 and a BUFx6f (SLVT) every 80 um, a
stage takes about 36 ps, so routes are budgeted at 50 ps per 100 um with the
5% derate and some detour. The cell figures below are those of the slow
corner with the 5% derate.

=======================================  ======
Figure                                    ps
=======================================  ======
Clock period                              888
Setup uncertainty                         27
Top port buffer (BUFx2, measured)         26
Driver slew at the top pin (measured)     4
SDFHx1 setup                              33
Flop clock-to-output                      60
Repeated route, per 100 um                50
=======================================  ======

2. Fetch and drain ports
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

3. Links between partitions
===========================

Where one partition drives another with no register between them, the two
budgets must leave the wire its time. With an output delay X at the driver,
an input delay Y at the receiver and a route of w ps,

    (888 - 27 - X) + w + (888 - 27 - Y) <= 888 - 27,

so X + Y >= 861 + w. The retirement signals are such links: the program
table drives ``retire_valid``, ``retire_handle`` and ``retire_free`` straight
into all four slices, and takes ``retire_drained`` and ``retire_done`` straight
from them. The farthest slice pin lies about 390 um of route from the program
table's east edge, so w is about 195 ps and X + Y must reach 1056 ps. Both
sides get 560 ps, 64 ps over that. The placed top met these links with
158 to 169 ps of slack.

4. Links through the top's registers
====================================

The miss, fill and request paths pass a register of the top's own logic near
the die centre. The partition budget then covers the route and the top's
logic on its side of the register.

==========================  ==========================  ========  ========  ======
Interface                   Other end                   Route um  Route ps  Budget
==========================  ==========================  ========  ========  ======
Slice ``miss_*`` out        miss arbiter, centre        215       108       420
Slice ``miss_ready`` in     miss arbiter, centre        215       108       420
Slice ``fill_*`` in         broadcast register, centre  215       108       420
Table ``pt_fill_*`` out     L1.5 fill queue, centre     176       88        400
Table ``pt_req_*`` in       L1.5 pipeline, centre       176       88        400
Table ``axi_*``             die west edge               5         30        450
==========================  ==========================  ========  ========  ======

For the fill broadcast the top's side holds the register's clock-to-output
(60 ps), the route (108 ps) and a 256-bit fan-out of two buffer levels, about
100 ps more, against the 420 ps budget. The AXI4 budget is the top's 400 ps
with its port buffer and the 5 um to the table's west edge, as for the fetch
ports.

5. Register interface and reset
===============================

``reg_*`` and ``init_done`` run between each partition and its ring node,
which the top places beside it, and get 300 ps. The partitions' ``rst_n`` is
the synchronized core reset from the last stage of the top's reset tree,
which is placed at the partition, and gets 300 ps as well.

6. Scan ports
=============

In ``shift`` both clocks run at 10 ns and the scan ports get 4.0 ns, as the
statement of work sets. Outside ``shift`` the scan ports carry no data, but
they still need a delay so that no endpoint goes untimed. They get 100 ps,
which any place on the die can meet in one period.

7. What was measured
====================

The measured figures (driver slew, top port buffer, retirement slack) come
from the first placement of the top with the partitions' views written from
their own placed databases, with ideal clocks. The wire figures are
estimates, to be replaced by the routed top's extracted figures, and every
figure that passes a memory macro rests on its typical-only view.
