==================
Whaleback-L1I plan
==================

1. Design
=========

Whaleback-L1I is the instruction cache of one four-core shader cluster, built
in ASAP7 for a 1.125 GHz core clock. It caches instructions by program handle
and offset rather than by address, serves sixteen sub-core fetch ports, and
fills from the L2 fabric over a 256-bit AXI4 read master. A register ring on a
separate 200 MHz clock loads the program table, starts handle retirements and
reads status. Everything seen at the ports and registers is specified in the
interface specification. This plan sets the structure, the floorplan, the
clocking and the budgets that implement it.

The design has a top level and two hardened partitions, listed below. Cell
counts are estimates until the first synthesis.

=================  ======================  ===============  ===============================
Level              Instances               Planned cells    Macros
=================  ======================  ===============  ===============================
``whaleback_l1i``  top                     14,000 (own)     8 x 256x256, 1 x 256x64
``fetch_slice``    ``u_slice0`` to 3       20,000 each      8 x 256x128, 2 x 128x64 each
``program_table``  ``u_program_table``     18,000           4 x 256x64
Total                                      112,000          53
=================  ======================  ===============  ===============================

``FILL_LINES`` is the number of fill-buffer lines in a slice. Each line holds
one outstanding fill, so the parameter sets how many fills a slice has in
flight. It may be set from 1 to 3 and is 3 in this design, the value that
comes nearest the planned cell count (section 14). It is set by the
module's default value, because the top instantiates the partitions without
parameter overrides.

2. Clocks, resets and modes
===========================

The design has the two clock domains listed below. Their signals are specified
in the interface specification, section 2.

============  =========  ========  ==============================================
Clock         Frequency  Period    Domain
============  =========  ========  ==============================================
``clk``       1.125 GHz  0.888 ns  both partitions and the top's core logic
``ring_clk``  200 MHz    5.0 ns    the six ring nodes at the top, asynchronous
                                   to ``clk``
============  =========  ========  ==============================================

The only crossings between the domains are the request and acknowledge
handshakes of the ring nodes and the reset synchronizers. Each crossing passes
a two-stage synchronizer (``wb_sync`` or ``wb_reset_sync``).

Both resets are active low, asserted asynchronously and released through a
synchronizer at the top, one for each domain. The synchronized core reset
reaches the partitions through a pipelined reset tree and acts synchronously
there. All flip-flops except the synchronizers have synchronous resets and can
therefore be scan flip-flops. A clock gate is held open while its domain is in
reset, so that the registers behind it are reset too. The pipelined tree takes
several cycles to reach the AXI registers, so the asynchronous assertion of
``rst_n`` also forces ``axi_arvalid`` and ``axi_rready`` low at the pins. The
outcome of each reset is specified in the interface specification, section 9.

The design is timed in the two modes below.

=========  ========================================  ===========
Mode       Clocks                                    ``scan_en``
=========  ========================================  ===========
``func``   ``clk`` 0.888 ns, ``ring_clk`` 5.0 ns     0
``shift``  both at 10 ns (100 MHz)                   1
=========  ========================================  ===========

The flow's constraints leave ``scan_en`` free, so that both the functional and
the shift paths are repaired. Each sign-off mode holds it at the value above by
case analysis.

3. Memories
===========

The memories are single-port ASAP7 fakeram macros behind the project's
wrappers (``wb_sram_*``). The macros are listed below with the area that the
floorplan counts and the power that the IR-drop analysis assigns to each.

==============  =====================  =============  ==========  =====  =====  ========================================
Use             Macro                  Size (um)      Area (um2)  Count  mW     Organization
==============  =====================  =============  ==========  =====  =====  ========================================
Slice tags      ``fakeram7_128x64``    16.72 x 21.60  361.2       8      1.5    128 sets of 4 ways, 16 bits a way
Slice data      ``fakeram_256x128``    16.72 x 84.00  1,404.5     32     4.0    one for each bank and way, row
                                                                                {set, offset[1]}
Program table   ``fakeram_256x64``     16.72 x 42.00  702.2       4      2.0    handle[9:8] selects the macro,
                                                                                handle[7:0] the row
L1.5 tags       ``fakeram_256x64``     16.72 x 42.00  702.2       1      2.0    256 sets of 4 ways, 16 bits a way
L1.5 data       ``fakeram7_256x256``   33.25 x 84.00  2,793.0     8      7.0    one for each way and beat, row = set
==============  =====================  =============  ==========  =====  =====  ========================================

All signal and supply pins of a macro lie on its left edge on M4, and the
macro blocks M1 to M4, so signals cross it on M5 and above. Macros are placed
only in R0, MY, MX or R180, because their M4 pins must stay horizontal. The
Liberty views are typical only (218 ps clock to output, 50 ps setup and hold).
Timing derates them by 10%, and the figures that rest on them are
estimates. ``fakeram7_128x64`` is shipped without a simulation model, and the
project provides one in ``tb/models``.

No macro has a write mask. A tag install, a walk write-back, an initialization
write or an ECC correction therefore rewrites a whole row that was read
earlier. A later read of the same row waits for that write or is given the
written row, in the slices, the L1.5 and the program table alike. The set and
tag layouts are given in the interface specification, section 3.

4. Fetch slice
==============

4.1 Hit pipeline
----------------

A slice serves the four sub-core ports of one core from two banks. Chunks 0 and
2 of a line lie in bank 0, chunks 1 and 3 in bank 1, and each bank has a copy
of the tags. Both tag copies are always written together. The hit pipeline has
the five register stages below, from the request pin to the response pin. A
request transferred in cycle t that hits without contention therefore responds
in cycle t + 5, which is the bound that the architecture sets.

=====  ============================================================================
Stage  Work
=====  ============================================================================
F0     Port register with a two-entry skid buffer. ``fetch_req_ready`` comes from
       a flip-flop.
F1     One fetch per bank, with fills and the tag walk ahead of fetches and the
       ports in round-robin order. At most one fetch per port over both banks,
       replays included. Tag macro and four data macros read.
F2     Tag compare, way select of 4 x 128 bits, hit register.
F3     Steering to the port. A miss enters the miss queue.
F4     Response register at the port, driving the pin through one buffer.
=====  ============================================================================

F2 is the longest stage. Its path from the macro outputs through the tag
compare and the way select takes about 730 ps of the 888 ps period at SS
(estimate). F0 and F4 stand at the slice's outer edge, because the fetch
budget leaves the top no room for logic (section 9).

4.2 Throughput
--------------

Two fetches of different ports to different banks complete in the same cycle,
so a slice returns two 16-byte chunks a cycle::

    2 x 16 B x 1.125 GHz = 36 GB/s per slice

The four slices together return 144 GB/s. The testbench's workload run
measures the per-slice figure (``slice_fetch_gbps``) over its all-hit window.

4.3 Misses and fills
--------------------

A fetch that misses allocates a fill-buffer line, or joins the line that
already waits for the same handle and line, and waits in the miss queue of
eight fetches. A fill arrives as two 256-bit beats in either order, possibly
interleaved with other lines. Each beat carries its handle, line and beat index
and holds one chunk for each bank. A fill-buffer line installs nothing until it
holds both beats. It then writes the data rows of both banks together for each
beat and writes both tag copies last, and its waiting fetches replay through
F1. After an error fill, nothing is installed and the waiting fetches leave F3
with ``fetch_rsp_error``. The outcomes of the cases in which requests meet are
given in the interface specification, section 4.3.

5. L1.5 and fill broadcast
==========================

The top holds a shared L1.5 of 64 KB (256 sets, 4 ways, 64-byte lines) tagged
by handle. A round-robin arbiter over the four slice miss ports feeds its
lookup. The lookup reads the tag row, compares, and on a hit reads the two beat
macros of the hit way in consecutive cycles. A miss goes to the program table.
A lookup that misses is compared with program table installs in flight, as in
the slice.

The L1.5 hit takes at most 8 cycles without contention, from the transfer at a
slice's miss port to the first beat at that slice's fill port. The pipeline
takes 7 of them: the read data of each macro pair is registered beside the
pair before it crosses to the broadcast register at the center. The spare
cycle can hold a register on a long wire between the middle band and the
slices.

The fill broadcast sends one 256-bit beat a cycle to all four slices. Each
beat is selected between L1.5 read data and program table fills, neither of
which can wait forever, and is registered at the die center. A slice takes a
beat only if one of its fill-buffer lines waits for that handle and line, so
one fill serves all slices that missed on it. A program table fill is also
installed in the L1.5 unless it is an error fill or belongs to a ``RETIRING``
handle. It writes the victim way's tag invalid with its first beat and the new
tag after its second. The victim way stays reserved between the two beats, and
a fill that finds all ways of its set reserved is broadcast without being
installed (the interface specification, section 10.4).

6. Program table
================

The program table holds 1,024 entries in four 256x64 macros. An entry has a
38-bit physical line base, a 13-bit length in lines, a 2-bit state and 7
SEC-DED check bits. Its register layout is given in the interface
specification, section 7.3. A single-bit error is corrected, written back and
counted. A double-bit error is counted, and the fetch receives an error fill.

The program table takes L1.5 misses, reads and corrects the entry, and checks
the line against the length and the state. It merges misses of the same line
into one of 16 merge-table entries and issues one AXI4 read of two 32-byte
beats for each entry, with the entry's index as ``arid``. Read data of
different IDs may arrive interleaved. A miss is merged only until its entry's
first beat has been sent toward the broadcast. A later miss of that line gets a
separate entry and read, so a slice that allocated its line after beat 0 passed
still receives both beats.

7. Handle retirement
====================

A handle is reused only after all four cores have acknowledged its drain and
the slices and the L1.5 have walked their tags and dropped its lines. The
steps and their conditions are specified in the interface specification,
section 8. The program table runs the sequence, and only one retirement runs
at a time.

A slice walks its 128 sets, reading and writing back both tag copies for each
set. The walk takes a bank ahead of fetches, so it costs each bank at least
256 cycles (estimate) in which that slice serves fewer fetches. The L1.5 walks
its 256 sets in at least 512 cycles (estimate).

A fill of the retiring handle that reaches a slice after its walk has passed
the line's set, and before the retirement ends, can reinstall a stale line.
The frozen design lists this as an erratum (the interface specification,
section 8.1). The fix compares the fill's handle with the retiring handle
ahead of the tag write enables. The comparison is armed from the start of the
slice's walk, after ``drain_ack``, until ``retire_free``. It is delivered as a
functional ECO on the frozen slice and keeps the outline, the pins and the
macro placement of all four instances. The frozen slice already keeps the
retiring handle in a register beside the tag write-enable logic, and spare
cells are placed there. The ECO may change at most 2% of the slice's instances
(about 400 at the planned size), and the comparison needs a few tens of cells
(estimate).

8. Floorplan
============

8.1 Arrangement
---------------

The floorplan follows the data flow. The die is a 2:1 rectangle of three
bands. Slices 0 and 1 fill the north band and slices 2 and 3 the south band,
each under its core's stretch of the die edge. The middle band holds the
program table at the west end beside the AXI pins, then the ring nodes of the
program table and the L1.5 with the miss arbiter, then the L1.5 centered on
the die with the fill broadcast register at the die center. The regions are
listed below. Positions are estimates and are refined from the first placed
databases.

==============================  =================================  ===========  ===============================================
Region                          Position (um, origin south-west)   Orientation  Contents
==============================  =================================  ===========  ===============================================
Die                             600 x 300
Edge strip                      5 um along each edge                            the top's port buffers
Slice 0                         x 5 to 255, y 203 to 295           R0           fetch and drain pins on the north edge
Slice 1                         x 345 to 595, y 203 to 295         R0           fetch and drain pins on the north edge
Slice 2                         x 5 to 255, y 5 to 97              MX           fetch and drain pins on the south edge
Slice 3                         x 345 to 595, y 5 to 97            MX           fetch and drain pins on the south edge
Band gaps                       x 255 to 345, north and south                   ring nodes 2 to 5, fill repeaters, top logic
Program table                   x 5 to 107, y 104 to 196           R0           AXI pins on the die edge beside it
Ring nodes 0 and 1, arbiter     x 107 to 125, middle band                       ring and miss arbiter logic
L1.5 ways 0 and 1               x 125 to 280, middle band                       four data macros in two mirrored pairs
L1.5 center                     x 280 to 320, middle band                       tag macro, fill broadcast register
L1.5 ways 2 and 3               x 320 to 475, middle band                       four data macros in two mirrored pairs
East end                        x 475 to 595, middle band                       top logic, fill repeaters toward slices 1
                                                                                and 3
==============================  =================================  ===========  ===============================================

Data macros are placed in mirrored pairs. The west macro of a pair is in MY
and the east one in R0, so that both face one pin channel of 10 um, which is
kept free of cells. Pairs stand 2 um apart, and each macro has a keep-out halo
of 1 um. No cell-free channel is wider than 12 um anywhere on the die.

8.2 Fetch slice
---------------

Each slice has bank 0's data macros at its west end and bank 1's at its east
end, as two mirrored pairs each. The tag macro of a bank stands on the inner
side of its data macros, facing the logic, with the tag write-enable logic and
the ECO's spare cells beside it. The logic lies between the two banks, under
the fetch pins on the outer edge and next to the miss and fill pins on the
inner edge. The outline is 92 um high. This holds a data macro's 84 um with its
halos, a core margin of 1.08 um (four rows) at each side, and about 1.8 um of
rows above and below the macros for the port buffers along the edges.

Utilization is the standard-cell area A, with taps and tie cells and without
fill, over the core area less the macros with their halos and the blocked
channels. It must be 54% in each partition at the final database. With the
core height fixed at 89.64 um (332 rows), the core width W of a partition with
a blocked area B follows from::

    W = (B + A / 0.54) / 89.64 um

A is the cell area at the final database, after scan, the clock tree and
repair, so W is set again from the first placed database. The slice's figures
are derived below, with the range for 0.12 to 0.18 um2 a cell in brackets.

==================================================  ==========================================
Quantity                                            Value
==================================================  ==========================================
Data macros of one bank with halos and channels     89.88 x 86.00 um (two pairs of 43.44 um,
                                                    2 um apart, and the inner halo)
Tag macro with halo                                 18.72 x 23.60 um
Blocked area B of the slice, both banks             16,343 um2
Cell area A, 20,000 cells at 0.15 um2 (estimate)    3,000 um2 (2,400 to 3,600)
Free area needed at 54%                             5,556 um2 (4,444 to 6,667)
Core width W                                        244.3 um (231.9 to 256.7)
Outline with margins                                246.5 x 92 um (234.1 to 258.9)
Planned outline                                     250 x 92 um
Cell area that gives 54% in the planned outline     3,172 um2 (0.159 um2 a cell)
Span between the data macros of the two banks       68.1 um, holding the logic and both tag
                                                    macros
==================================================  ==========================================

8.3 Program table
-----------------

The program table takes the same 92 um height as a slice. Its four macros
stand in one column at its center, as two mirrored pairs stacked 2 um apart.
The AXI logic lies to the west of the column and the request and fill logic to
the east, so the AXI pins and the pins toward the L1.5 each have a full edge.
Its figures are derived below in the same way.

==================================================  ==========================================
Quantity                                            Value
==================================================  ==========================================
Macro column with halos and channel                 45.44 x 88.00 um
Blocked area B                                      3,999 um2
Cell area A, 18,000 cells at 0.15 um2 (estimate)    2,700 um2 (2,160 to 3,240)
Free area needed at 54%                             5,000 um2 (4,000 to 6,000)
Core width W                                        100.4 um (89.2 to 111.5)
Outline with margins                                102.6 x 92 um (91.4 to 113.7)
Planned outline                                     102 x 92 um
Cell area that gives 54% in the planned outline     2,674 um2 (0.149 um2 a cell)
==================================================  ==========================================

8.4 Middle band and L1.5
------------------------

The L1.5 places ways 0 and 1 west of the die center and ways 2 and 3 east of
it. A mirrored pair holds the same beat of the group's two ways. Only the hit
way is read, so the pair's read data is selected by way beside its pin
channel, and only one 256-bit bus for each pair crosses the macros toward the
center. A group of two pairs is 155 x 84 um, or 157 x 86 um with halos. The
tag macro and the broadcast register sit in a 40 um column between the
groups, so the L1.5 spans 350 um from x 125 to x 475. This leaves 18 um
between the program table and the L1.5 for the ring nodes and the miss
arbiter.

Only M7 is left to the top over a partition, and it runs north to south.
The top's east to west routes therefore run in the middle band or in the
band gaps. The clock, reset, ring and scan pins enter the west edge in the
7 um strips above and below the program table for this reason.

8.5 Die size
------------

The height follows from three bands of at least 92 um, two edge strips of
5 um, and 7 um above and below the program table for the top's east to west
routes, which gives 300 um. The 2:1 outline then gives 600 um of width. This
exceeds the 510 um that two slices side by side need and the 475 um that the
middle band needs. The spare width holds the band gaps and the east end of the
middle band. The die area is shared as follows (estimate).

=======================================  ==========  =======
Content                                  Area (um2)  Share
=======================================  ==========  =======
Slices, 4 x 250 x 92 um                  92,000      51%
Program table, 102 x 92 um               9,384       5%
L1.5 macros with halos                   27,828      15%
Edge strips                              8,900       5%
Top logic and routes                     41,888      23%
Die, 600 x 300 um                        180,000     100%
=======================================  ==========  =======

The top's 14,000 cells take about 2,100 um2, or 5% of the area left to the
top (estimate). The top therefore has no utilization target. Its cells are
spread over that area so that no cell-free channel wider than 12 um remains.

8.6 Pins against the edges
--------------------------

Pins on the north and south edges use M5 and pins on the west and east edges
use M4. Both layers have a 48 nm track pitch, and the plan places one pin on
alternate tracks (a 0.096 um pitch). The edges are checked below.

=============================================  ===================================  =====  =====  ==========  ===================================
Edge                                           Ports                                Pins   Layer  Length      Length available
=============================================  ===================================  =====  =====  ==========  ===================================
Slice, outer edge                              fetch and drain of one core          684    M5     65.7 um     68.1 um between the banks
Slice, inner edge                              miss, fill, retirement, registers,   412    M5     39.6 um     68.1 um between the banks
                                               clock, reset, scan
Program table, west edge                       AXI4                                 328    M4     31.5 um     89.6 um
Program table, east edge                       L1.5 request and fill, retirement,   423    M4     40.6 um     89.6 um
                                               registers, clock, reset, scan
Die, north or south edge over a slice          fetch and drain of one core          684    M5     65.7 um     68.1 um over the slice's pins
Die, west edge beside the program table        AXI4                                 328    M4     31.5 um     92 um
Die, west edge beside the 7 um strips          clocks, resets, ring, scan           99     M4     9.5 um      14 um in two strips
=============================================  ===================================  =====  =====  ==========  ===================================

The slice's outer edge has 2.4 um to spare at the planned width. If the first
synthesis makes the slice narrower, its fetch pins alternate between M5 and M3
(alternate M3 tracks give a 0.072 um pitch), which needs 28.1 um. The die's
fetch pins stand directly over the slice's, so each net passes the top's buffer
in the edge strip and drops straight to the slice pin. ``clk`` enters on the
west edge, and the top's tree carries it about 300 um to the die center.

8.7 Routing over the macros
---------------------------

Signals that cross a data macro east to west use M6, which has 1,312 tracks
over an 84 um macro. The busiest crossing of each kind is counted below, with
one shared write bus and address for each bank or group.

=========================================  ===========================================  =====  ====
Crossing                                   Signals                                      Nets   Use
=========================================  ===========================================  =====  ====
Inner data macro of a slice bank           4 x 128 read, 128 write, 8 address,          656    50%
                                           8 enables
Inner data macro of an L1.5 group          2 x 256 read after the pair select,          784    60%
                                           256 write, 16 address and enables
=========================================  ===========================================  =====  ====

The M6 power straps take about another 11% of the tracks (estimate). Without
the select in each pair, the L1.5 crossing would need 1,296 of the 1,312
tracks.

9. Port budgets
===============

The budgets at the top's pins in the ``func`` mode are listed below. The
ports are modelled as driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The
fetch budget is large because the cores decide a miss late and write the
returned instruction into their L0 and decoder in the same cycle.

=======================  ==========================================  ==================================
Interface                Ports                                       Budget
=======================  ==========================================  ==================================
Fetch                    ``fetch_*``                                 578 ps input and output delay
Drain request            ``drain_req_*``                             578 ps output delay
Drain acknowledge        ``drain_ack``                               445 ps input delay
AXI4 read                ``axi_*``                                   400 ps input and output delay
Ring                     ``ring_in_*``, ``ring_out_*``               2.0 ns on ``ring_clk``
Scan, ``shift`` mode     ``scan_en``, ``scan_in``, ``scan_out``      4.0 ns input and output delay
=======================  ==========================================  ==================================

Sign-off requires a buffer at every port of every level. A fetch net therefore
passes one buffer at the top's edge and another at the slice's edge, and both
lie within the 310 ps that the fetch budget leaves between a top pin and a
slice register. The split below holds in both directions (estimate, SS).

=====================================================================  ======
Segment                                                                ps
=====================================================================  ======
Outside the top's pin (the budget above)                               578
Top port buffer and about 5 um of wire to the slice pin                72
Inside the slice: port buffer, wire, and F0 setup or F4 clock to Q     211
Setup uncertainty                                                      27
Period                                                                 888
=====================================================================  ======

The partition budgets follow by adding the top's 72 ps to the top's budget.
The program table sits at the west edge beside the AXI pins, so its AXI ports
take the same share. The constraints may round a partition budget up, which
tightens the partition and leaves the top its share.

=================  =================  ===================  =======================
Partition          Ports              Top budget (ps)      Partition budget (ps)
=================  =================  ===================  =======================
``fetch_slice``    ``fetch_*``        578 in and out       650 in and out
``fetch_slice``    ``drain_req_*``    578 out              650 out
``fetch_slice``    ``drain_ack``      445 in               517 in
``program_table``  ``axi_*``          400 in and out       472 in and out
=================  =================  ===================  =======================

The ports between a partition and the top (miss, fill, retirement, register
and L1.5 request ports) have budgets set from the top floorplan, which the
partitions' constraints carry. They are estimates until the first top
placement. The longest is the miss path from slices 1 and 3 to the arbiter,
about 400 um. If its share does not close, a register stage goes on that path
within the spare cycles of the L1.5 bound. The clock at the top's ``clk`` pin
is the reference for all budgets, and the top's clock tree is balanced to
the partitions' insertion delays (section 11).

10. Power grid and IR drop
==========================

The grid uses the layers below. Each partition exposes its supply pins on M6,
and the top joins them from M7.

=====  ==========  =====================================  =====================================
Layer  Direction   Partitions                             Top
=====  ==========  =====================================  =====================================
M1     horizontal  cell rails                             cell rails
M5     vertical    straps, and straps over the macros     straps, and straps over the macros
                   onto their M4 supply pins              onto their M4 supply pins
M6     horizontal  straps, exposed as supply pins         straps
M7     vertical                                           straps joining the partitions' M6
                                                          pins
M8     horizontal                                         straps
M9     vertical                                           straps fed from the bumps
=====  ==========  =====================================  =====================================

The top is fed on M9 from a bump grid of 50 um pitch for each rail, about 72
bumps a rail over the die (estimate). Each bump is modelled as the strap
points under a 16 um pad rather than as a single point.

A cell inside a partition sees the top's drop at the partition's supply pins
plus the drop inside the partition, so the two add. The static IR-drop limit of
3% for each rail is shared as follows.

===============  =======  ==========================================================
Level            Limit    Measured from
===============  =======  ==========================================================
Each partition   0.5%     its M6 supply pins to its cells
Top              2.5%     the bumps to the top's cells and the partitions' pins
Sum              3.0%     the bumps to any cell
===============  =======  ==========================================================

The top carries the current of all partitions. With one feed point for each
bump, the top's drop was estimated at 2.3 to 4.7% and a partition's at about
0.35%, so the top receives the larger share. The macro power used for the
analysis is listed below. Logic power comes from the workload's activity and
is not yet measured.

==================  ==========================  ============
Level               Macros                      Power (mW)
==================  ==========================  ============
Each slice          8 x 4.0 + 2 x 1.5           35.0
Four slices                                     140.0
Program table       4 x 2.0                     8.0
Top                 8 x 7.0 + 1 x 2.0           58.0
Total                                           206.0
==================  ==========================  ============

11. Clock trees
===============

``clk`` has one tree in each partition and one at the top. Each partition
builds its tree from its ``clk`` pin, and its timing views carry the
resulting insertion delay. The top's tree is built last. It drives the
partitions' ``clk`` pins and the top's registers and macros, and delays
the top's sinks to match the partitions' insertion delays, so that paths
between the top and a partition see the same edge. Macro clock pins hang on
the same tree as the registers around them, not on a separate macro tree.
``ring_clk`` exists only at the top, where it clocks the ring nodes and the
ring side of their handshakes.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``wb_clock_gate``,
with the test enable on ``scan_en``. The figures below come from the runs.

=====================  ===========================  ======================  ======================
Tree                   Sinks                        Insertion delay         Skew
=====================  ===========================  ======================  ======================
``fetch_slice``        registers, 10 macros         not yet measured        not yet measured
``program_table``      registers, 4 macros          not yet measured        not yet measured
Top, ``clk``           registers, 9 macros, five    not yet measured        not yet measured
                       partition ``clk`` pins
Top, ``ring_clk``      ring nodes                   not yet measured        not yet measured
=====================  ===========================  ======================  ======================

12. Scan
========

The design has 14 scan chains, each in one clock domain. Their assignment to
the levels is given in the interface specification, section 11. Scan
flip-flops replace the plain ones after the floorplan, and the chains are
stitched in placement order after the first global placement, in equal
lengths within each level. The kit's scan flip-flop has only an inverted
output, so the data inverts at each stage of a chain. No chain ends on the
first stage of a synchronizer. Shift runs at 100 MHz with the scan port
budgets of section 9. The chain lengths are recorded once the chains are
stitched.

13. Utilization and threshold voltages
======================================

Each partition must reach 54% utilization, as defined in section 8.2, at its
final database. The cells mix RVT, LVT and SLVT, and SLVT cells must stay at
or below 25% of the cells of each level.

14. Targets and results
=======================

The targets are listed below with the plan's estimate. Measured figures are
entered from the run records as the runs complete.

=====================================  ===================  ==============================  ==================
Target                                 Limit                Plan estimate                   Measured
=====================================  ===================  ==============================  ==================
Core clock at SS with OCV              0.888 ns             F2 at about 730 ps              not yet measured
L1 hit, request pin to response pin    5 cycles             5 cycles                        not yet measured
L1.5 hit, miss port to first beat      8 cycles at most     7 cycles                        not yet measured
Fetch rate per slice                   36 GB/s              36 GB/s                         not yet measured
Cells, slice                           20,000 (estimate)                                    not yet measured
Cells, program table                   18,000 (estimate)                                    not yet measured
Cells, top level logic                 14,000 (estimate)                                    not yet measured
Utilization, each partition            54%                  54% in the planned outlines     not yet measured
SLVT share, each level                 25% at most                                          not yet measured
Static IR drop, each partition         0.5%                 about 0.35%                     not yet measured
Static IR drop, top                    2.5%                 2.3 to 4.7% with single feeds   not yet measured
Cell-free channel width                12 um at most        10 um pin channels              not yet measured
ECO size                               2% of the slice's    a few tens of cells             not yet measured
                                       instances
Scan chain lengths                                                                          not yet measured
=====================================  ===================  ==============================  ==================
