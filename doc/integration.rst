===============================
Whaleback-L1I integration notes
===============================

1. Design
=========

Whaleback-L1I is delivered as one hard block, ``whaleback_l1i``, the
instruction cache of one four-core shader cluster. A chip carries one block for
each cluster. The block is 612.36 x 306.18 um in ASAP7 after routing (the plan, section 8.5),
routes its signals on M1 to M7 and is fed on M9 from the bumps above it.
Everything seen at its ports and registers is specified in the interface
specification, and the floorplan and clocking are given in the plan. These
notes collect what the chip and its software must provide around the block.

The pins lie on the edges below, so that each core's ports face the slice that
serves it.

=====  ==============================================================================
Edge   Ports
=====  ==============================================================================
North  Fetch and drain ports of cores 0 and 1, each over its slice. Scan ports of
       slices 0 and 1 between the two slices.
South  Fetch and drain ports of cores 2 and 3, each over its slice. Scan ports of
       slices 2 and 3 between the two slices.
West   AXI4 ports in the middle of the edge. Clocks, resets and ring ports just
       above them, and ``scan_en`` with the other scan ports just below.
East   None.
=====  ==============================================================================

2. Clocks and resets
====================

The clocks and resets must meet the requirements below.

==============  ================================================================================
Signal          Requirement
==============  ================================================================================
``clk``         1.125 GHz. The fetch, drain and AXI budgets are measured from the edge at this
                pin, so the chip must clock the cores and the fabric port in phase with it.
                The block's insertion delay is given in its Liberty views.
``ring_clk``    200 MHz, asynchronous to ``clk``.
``rst_n``       May be asserted asynchronously at any time and is released through a
                synchronizer inside the block. ``clk`` must run for at least three cycles
                while it is low, because the synchronized reset passes the two stages of the
                reset tree before it acts. ``fetch_req_ready``, ``axi_arvalid`` and
                ``axi_rready`` go low within 888 ps of ``rst_n`` falling at the pin.
``ring_rst_n``  The same in the ring domain, with ``ring_clk`` running.
``scan_en``     Held low in functional operation.
==============  ================================================================================

The insertion delays below are the mean clock arrival at the registers,
each register's arrival taken midway between early and late, from the edge
at the block's pin, with the input driving cell of the constraints in front
of it. They are read by flat timing of release 1.3 in run 90 (``make
flat-timing``, ``make metrics``), with extracted parasitics. Memories and
clock gates are not counted as registers.

=============  ========  =========  =============  ==========  ===========
Clock          Corner    Registers  Earliest (ps)  Mean (ps)   Latest (ps)
=============  ========  =========  =============  ==========  ===========
``clk``        SS        23,443     398.2          413.8       426.3
``clk``        TT        23,443     309.5          323.1       333.7
``clk``        FF        23,443     259.7          274.6       287.7
``ring_clk``   SS        1,206      272.0          279.5       294.4
``ring_clk``   TT        1,206      205.7          212.8       226.1
``ring_clk``   FF        1,206      169.4          176.8       194.4
=============  ========  =========  =============  ==========  ===========

The 23,443 ``clk`` registers are the top's 3,888, the program table's 2,999
and 4,139 in each slice, spare registers included. At SS the top's own
registers arrive at 411.8 ps on the mean, the program table's at 419.8 ps
and each slice's at 409.6 to 417.5 ps; the top's timing ECO chooses each
partition's clock leaf buffer so that they meet the mean of the whole (run
record 18).

Each reset may be used alone, and the outcome of each is given in the interface
specification, section 9. After ``rst_n`` is released, the block clears its
tags and sets every program table entry to ``FREE``. Until this ends,
``fetch_req_ready`` stays low and the ring answers IN_RESET. In the testbench's
core reset run, the first fetch requests were taken 134 cycles after the
release (``test=core_reset``, commit ``ab81643``). How long the ring answers
IN_RESET was not measured. Because all entries are ``FREE`` afterwards,
software must load its programs again after each core reset before the cores
fetch.

3. AXI4 read master
===================

The block reads lines from the L2 fabric over one AXI4 read master on ``clk``.
It issues only reads of two 32-byte beats at 64-byte aligned addresses, with
up to 16 outstanding under IDs 0 to 15. It accepts read data of different IDs
interleaved and in any order, and it may hold ``axi_rready`` low. An error
response on either beat turns the line into an error fill. The signals are
specified in the interface specification, section 6.

The fabric's side of this port must be reset with ``rst_n``, as AXI4 requires
for both sides of an interface. When ``rst_n`` is asserted, the block forgets
the reads in flight and reuses their IDs after the reset. A fabric that kept
such a read would return its data under an ID that now names a new read, and
the block would install it as another program's line. ``axi_arvalid`` and
``axi_rready`` are low from 888 ps after ``rst_n`` falls at its pin until the
reset is released.

The block never writes memory. The rules that software must keep for the
memory behind a handle are given in the interface specification, section 3.

4. Fetch and drain ports
========================

Core c owns fetch ports 4c to 4c+3 and drain port c. The ports are specified in
the interface specification, sections 4 and 5. A core must meet the following
rules.

* It holds the handle, offset and warp tag stable while ``fetch_req_valid`` is
  high and ``fetch_req_ready`` is low.
* It does not present a warp tag that is still outstanding on the same port.
* It accepts a response on each of its ports in each cycle, because responses
  have no back-pressure.
* It raises ``drain_ack`` once it runs no warp of the handle on
  ``drain_req_handle``. A one-cycle pulse and a held level both serve.

5. Register ring
================

The ring connects the host to six nodes in a daisy chain: the program table
(node 0), the L1.5 (node 1) and slices 0 to 3 (nodes 2 to 5). The host drives
``ring_in`` and receives ``ring_out`` on ``ring_clk``. A frame is a header word
followed by a data word in the next ring cycle, and frames may follow each
other with no gap. The header, the operations and the statuses are specified in
the interface specification, section 7.

The host must keep the following rules.

1. It sends the two words of a frame in consecutive ring cycles.
2. It takes a word from ``ring_out`` in each ring cycle in which
   ``ring_out_valid`` is high, because the ring has no back-pressure.
3. It gives each command a tag and matches the response by that tag. Each
   command receives one response, and responses from different nodes can
   return in any order.
4. It keeps at most one command outstanding at each node. A command that
   reaches a busy node is answered BUSY and is not executed, and must be sent
   again.
5. It sends a command again while it is answered IN_RESET. This status lasts
   until the unit's core domain has left reset and finished initializing.
6. It writes a program table entry as field 0 and then field 1 of the same
   handle, with no other field 0 write to node 0 between them, because node 0
   stages one low word for the next field 1 write.
7. After ``ring_rst_n`` is released, it starts sending at the time given in
   the interface specification, section 9. A command cut off by the ring reset
   can leave its node answering BUSY for a short time.

A command to node 6 or 7 comes back unchanged, which lets the host test the
ring path.

6. Programs and handle retirement
=================================

6.1 Loading a program
---------------------

A program is made fetchable by writing its entry while the handle is ``FREE``.
Field 0 carries the low 32 bits of the physical line base. Field 1 carries the
upper base bits, the length in lines and the state ``VALID``. The cores may
fetch with the handle once the field 1 write has been answered OK.

6.2 Retiring a handle
---------------------

A handle is reused for another program only through a retirement, which the
software runs as follows.

1. Stop launching warps that use handle H.
2. Send a retire command for H to node 0. OK means that the retirement has
   started. BUSY means that another retirement runs, and the command must be
   sent again later. DENIED means that H is not ``VALID``.
3. The block asks each core to drain H through its drain port, and each core
   acknowledges once it runs no warp of H. The block then drops the lines of H
   from the slices and the L1.5.
4. Read the retirement status of node 0 (field 2, index 0) until bit 31 is
   clear, or read the entry of H until its state is ``FREE``.
5. The program's memory may then be reused, and H may be loaded with a new
   program.

Fetches of H that are still in flight after a core's acknowledge are answered
normally or with an error fill. A core reset ends any retirement, since all
entries are ``FREE`` after it.

6.3 Fills after the walk
------------------------

A fetch of H that still waits in a slice after its core has acknowledged the
drain, such as a fetch of a stopped warp, can have its line arrive after the
slice's walk. Each slice compares a fill's handle with the retiring handle
ahead of its tag write enables, from the start of its walk until
``retire_free``, and a fill of H in that window is not installed (the
interface specification, section 8.1). The blocked install releases its
waiting fetches, which miss again and end with an error fill. Software needs
no workaround, and a core may acknowledge a drain while fetches of the
handle are still open.

7. Scan
=======

The block has 14 scan chains on ``scan_in`` and ``scan_out`` with ``scan_en``
as the shift enable. Their assignment to levels and clock domains is given in
the interface specification, section 11. Shift runs with ``scan_en`` high and
both clocks at 100 MHz, because chain 13 is clocked by ``ring_clk``. The clock
gates pass the clock while ``scan_en`` is high. Only the shift and functional
modes are timed, so capture runs in the functional mode with ``scan_en`` low.

Each chain inverts the data at each stage, because the kit's scan flip-flop
has only an inverted output. The chains are stitched in placement order when
each level is placed, and the RTL drives ``scan_out`` low. The lengths below
are counted from the routed netlists of release 1.3 by the scan shift
simulation (``make scan-shift``, run 90), which shifts a pattern through
every chain. Each spare register is one stage of a chain.

============  ============  ==============================  ==========
Chains        Clock         Flip-flops                      Length
============  ============  ==============================  ==========
0, 2, 4, 6    ``clk``       chain 0 of slices 0 to 3        2,071
1, 3, 5, 7    ``clk``       chain 1 of slices 0 to 3        2,068
8             ``clk``       chain 0 of the program table    1,500
9             ``clk``       chain 1 of the program table    1,499
10            ``clk``       top                             1,291
11            ``clk``       top                             1,293
12            ``clk``       top                             1,290
13            ``ring_clk``  top, ring domain                1,168
============  ============  ==============================  ==========

The flip-flop order of each chain is that of the netlist's scan
connections, which the hand-off netlist carries.

8. Timing and electrical
========================

The budgets at the block's pins are listed in the plan, section 9, and the
constraints carry them (``constraints/whaleback_l1i_func.sdc`` and
``constraints/whaleback_l1i_shift.sdc``). The budgets count from the ``clk``
edge as it reaches the block's registers: the mean arrival of every register
of the clock, the partitions' included, 413.8 ps after the ``clk`` pin at SS
and 274.6 ps at FF (section 2). Each hand-off SDC names the register nearest
that mean as the budgets' reference (section 10). Flat timing takes the
register nearest that mean at each corner; the top's own sign-off, which
sees the partitions only through their views, takes the register nearest
the mean of the top's own registers, 2.0 ps earlier at SS and 1.3 ps later
at FF (run 90). An input budget is the time
after that edge at which the chip delivers the signal, and an output budget
is the time that the chip needs after that edge. The budgets hold at SS
(0.63 V, 100 C) with OCV, and hold is also met at FF (0.77 V, 0 C).

Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and outputs to drive
4 fF. A chip that drives an input more weakly or loads an output more
heavily must add a buffer at the pin. Each port of the block passes a
buffer placed in a 5 um strip along the block's edge.

9. Power
========

The block has one supply (``VDD``) and one ground (``VSS``), whose pins are
the M9 straps: 1.6 um wide, one strap of each rail every 25 um, running the
full height of the die (VSS centres at x = 6.08 um + 25k, VDD at 8.68 um +
25k). The IR-drop figures assume a bump grid of 50 um pitch for each rail,
VDD bumps at (8.68 + 50i, 25 + 50j) um and VSS bumps offset by 25 um in both
directions, each bump modelled as nine points 2 um apart along the strap
under its 16 um pad (``flow/bumps.py`` writes them into the top's sign-off
configuration). The drop of the chip's supply network up to the bumps is
not part of these figures.

The static IR-drop limit is 3% of each rail, 2.5% of it for the top
(the plan, section 10). Sign-off's check at the top draws each partition's
current at the centre of each of its supply pin shapes, so the partitions'
LEF views give their M6 supply straps as abutting pieces of at most 16 um;
a chip-level analysis that reads these views sees the same spread. With
that, the top drops 0.69% on VDD and 0.72% on VSS from the bumps (run 90).
Each partition adds its own (0.27% in a slice, 0.14% in the program
table). The workload draws 405 mW at TT, 72 mW in each slice and 24 mW in
the program table, with the macros at the specification's figures.

10. Hand-off views
==================

``make handoff`` builds the views of every level (``whaleback_l1i``,
``fetch_slice`` and ``program_table``) into ``build/handoff/LEVEL/``. Every
file is named after its level, and none of them is committed. The views are listed below.

============  ====================================  ==========================================
View          Files                                 Source
============  ====================================  ==========================================
GDS           ``LEVEL.gds``                         routed DEF with the kit's cell layouts.
                                                    The top's stream holds both partitions'
                                                    streams.
LEF abstract  ``LEVEL.lef``                         routed database, with every layer in use
                                                    blocked over the die
Liberty       ``LEVEL_slow.lib``,                   routed database and its extraction, one
              ``LEVEL_typical.lib``,                corner a session, without the input
              ``LEVEL_fast.lib``                    driving cell of the constraints
Netlist       ``LEVEL.v``                           routed netlist with the scan chains
                                                    stitched, without tap, fill and decap
                                                    cells
SPEF          ``LEVEL_slow.spef``,                  the routed database's extraction
              ``LEVEL_typical.spef``,
              ``LEVEL_fast.spef``
SDC           ``LEVEL_func.sdc``,                   sign-off constraints of each mode as read
              ``LEVEL_shift.sdc``                   on the routed database
============  ====================================  ==========================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction and only the cell libraries differ between the
corners. Sign-off times every corner with that one set too.

The fakeram macros have no layout in the kit, so they are empty cells in
every GDS and are described by their LEF and Liberty views alone. The
partitions' LEF and Liberty views are written by the same script as the
views that the top was placed and routed against, and are identical to
them. Each level's GDS is identical to the one that the flow writes into
its build folder.

Each SDC names, for each clock, the register that the port budgets count
from, chosen as the one nearest the mean clock arrival at SS and FF
together. Sign-off chooses that register at each corner, so its reference
can differ from the named one by the spread of the registers' arrivals
near the mean. The input driving cell is named from the SS library.

The top's Liberty model gives the paths from ``rst_n`` to
``fetch_req_ready``, ``axi_arvalid`` and ``axi_rready`` as plain
combinational arcs. Their 888 ps bound (section 2) is an exception of the
block's SDC that the model does not carry, so the chip's own constraints
must apply it.

The partitions' pin orders and budgets are generated files, described in
the port budgets document, section 11.

``make handoff`` built the views from the databases of run 90 (release
1.3): 33 views, eleven a level. Each partition's GDS, LEF and three Liberty
views equal byte for byte those that the flow wrote and that the top was
laid out against, and the top's GDS equals the one that the flow wrote into
the design's build folder. Each corner's Liberty view is written in a
session with that corner alone, so the fast view carries the fast
clock-to-output. None of the views has been used in a chip-level flow.

11. What was not checked
========================

The items below were not checked, or were checked only in part.

* DRC runs on sampled windows (575 of 1,922 at the top over two draws of
  sign-off's deck, run record 31), not on the whole layout. The kit has no LVS
  deck, so sign-off's LVS traces the metal to the cells' pins.
* Sign-off's DRC does not judge 16 rules that, by its own note, stock
  blocks of the kit break too. In run 90 the top's sampled windows hold
  451,652 markers in them, most in the via-enclosure rules ``V*.AUX.2`` (201,842 in
  ``V7.M8.AUX.2``) and the rest in metal, gate and local-interconnect
  spacing rules (``M1.S.2``, ``LIG.S.4-5``, ``M4.S.5``, ``M5.S.5``,
  ``GATE.S.1`` and others, by the rule counts of runs 68 and 70). They were
  not reviewed one by one.
* The starvation bounds are the bench's (3,000 cycles at the top, in the
  starvation and bank loads), and no
  bench run makes an L1.5 lookup retry, so the turns among retrying slices
  at the L1.5's request register are not reached (the verification plan,
  section 6).
* Every path through a memory macro rests on the macro's typical-only
  timing view, with twice the cell derate; those figures are estimates.
* The fakeram macros have no layout, so the GDS holds them as empty cells.
* The IR-drop figures start at the bumps; the drop of the chip's grid and
  package up to the bumps is the chip's. No dynamic drop or
  electromigration analysis was run (the kit gives no current limits).
* The cases of the verification plan, section 6, are not covered by the
  top-level bench: the ECC write-back racing the ``FREE`` write (DR-4), all
  16 AXI IDs open at a core reset (DR-7; up to 16 can be open, as the
  interface specification, section 6, states), and the others listed
  there.
* How long the ring answers IN_RESET after ``ring_rst_n`` is released was
  not measured.
* Scan capture has no timing mode of its own; it is timed by the functional
  mode, and no ATPG pattern set was generated.

12. Spare cells
===============

Every level holds groups of spare cells for a change in
metal after tape-out (the plan, section 15): five groups in each slice,
three in the program table and 16 in the top's own logic, 29 cells each.
Their names begin with ``spare_`` and name their group. Each group has 27
LVT gates, one scan register and one tie cell, and every gate input and the
register's D are held low by the tie cell. The register is clocked by the
free-running core clock and is one stage of a scan chain, so the chains of
section 7 hold it. The spare gates drive nothing.

A chip-level change may use the top's groups in the same way as release
1.1's stale-fill change used the slice's (run record 25). It lifts the inputs
that it needs off the group's tie net and routes the new nets, and a spare
register keeps its clock and chain. The hand-off netlists carry the spare
cells, and the equivalence of a netlist that uses a spare register is
proved with the register named for the one that it stands for (the notes
on the build's tools, section 4).

