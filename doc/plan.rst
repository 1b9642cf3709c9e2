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

The design has a top level and two hardened partitions, listed below with the
cell counts that the plan estimated. Synthesis gave fewer cells at every
level (section 14).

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
reset, so that the registers behind it are reset too. The tree has two
register stages, so the core logic is reset at the third rising edge of
``clk`` after ``rst_n`` falls. The asynchronous assertion of ``rst_n``
therefore also forces ``fetch_req_ready``, ``axi_arvalid`` and ``axi_rready``
low at the pins, within one core period (section 9). The outcome of each
reset is specified in the interface specification, section 9.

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
takes 7 of them (measured by ``make l15-bound``, verification plan, section
5): the read data of each macro pair is registered beside the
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
the line's set, and before the retirement ends, could reinstall a stale line.
Each slice compares the fill's handle with the retiring handle, which it
keeps in a register beside the tag write-enable logic, ahead of the tag
write enables (the interface specification, section 8.1). The comparison is
armed from the start of the slice's walk, after ``drain_ack``, until
``retire_free``.

8. Floorplan
============

8.1 Arrangement
---------------

The floorplan follows the data flow. The die is a 2:1 rectangle of three
bands. Slices 0 and 1 fill the north band and slices 2 and 3 the south band,
each under its core's stretch of the die edge. The middle band holds the
program table at the west end beside the AXI pins, then ring nodes 0 and 1,
then the L1.5 centered on the die with the fill broadcast register at the die
center. The regions of the top placed in run 20 (commit ``ae7a241``) are
listed below.

==============================  ==================================  ===========  ===============================================
Region                          Position (um, origin south-west)    Orientation  Contents
==============================  ==================================  ===========  ===============================================
Die                             600.48 x 300.24 (612.36 x 306.18
                                routed, section 8.5)
Edge strip                      5 um along each edge                             the top's port buffers
Slice 0                         x 5.0 to 258.7, y 203.3 to 295.3    R0           fetch and drain pins on the north edge
Slice 1                         x 341.8 to 595.5, y 203.3 to 295.3  R0           fetch and drain pins on the north edge
Slice 2                         x 5.0 to 258.7, y 5.1 to 97.1       MX           fetch and drain pins on the south edge
Slice 3                         x 341.8 to 595.5, y 5.1 to 97.1     MX           fetch and drain pins on the south edge
Band gaps                       x 258.7 to 341.8, north and south                miss arbiter (north gap), the slices' scan
                                                                                 pins, top logic
Program table                   x 5.0 to 93.9, y 104.2 to 196.2     R0           AXI pins on the die edge beside it
Ring nodes 0 and 1              x 93.9 to 125.2, middle band                     ring node logic
L1.5 west group                 x 125.2 to 280.2, y 108.0 to 192.0               ways 0 and 1, four data macros in two
                                                                                 mirrored pairs
L1.5 center                     x 280.2 to 320.2, middle band                    tag macro, fill broadcast register
L1.5 east group                 x 320.2 to 475.2, y 108.0 to 192.0               ways 2 and 3, four data macros in two
                                                                                 mirrored pairs
East end                        x 475.2 to 595.5, middle band                    top logic
==============================  ==================================  ===========  ===============================================

The miss arbiter and the broadcast register are left to the placer. It puts
the arbiter in the north band gap near the die center (x 271 to 304), between
the slices' miss ports and the L1.5 pipeline. The arbiter was planned beside
ring nodes 0 and 1, but it is left in the gap because the west end would
lengthen the miss paths of slices 1 and 3 by about 170 um. The broadcast
register lies along the west side of the center column (x 262 to 291).

Data macros are placed in mirrored pairs. The west macro of a pair is in MY
and the east one in R0, so that both face one pin channel of 10 um, which is
kept free of cells. Pairs stand 2 um apart, and each macro has a keep-out halo
of 1 um. No cell-free channel between macros may be wider than 12 um.

8.2 Fetch slice
---------------

A slice is a single row of its ten macros. Bank 0's data macros stand at its
west end and bank 1's at its east end, as two mirrored pairs each. The tag
copy of each bank stands on the inner side of its data macros, facing the
logic, with the tag write-enable logic and a group of spare cells beside it
(section 15). The rest of the logic lies between the two tag copies. The
outline is 92 um high, which holds a data macro's 84 um with its halos and
a core margin of 1.08 um (four rows) at each side. The strips over and
under the data macros are thinner than the strap pitch can feed, so their
rows are cut, and cells stand only in the span between the two banks' data
macros.

Utilization is the standard-cell area, with taps and tie cells and without
fill, over the rows left once the macros, their halos and the cut strips are
taken out. The slice's width is set so that this reaches 54% after the clock
tree and its repair. The derivation is given in the port budget note,
section 2.1. It gives the figures below, as placed in run 14 (commit
``ae7a241``).

==================================================  ==========================================
Quantity                                            Value
==================================================  ==========================================
Outline                                             253.69 x 92.00 um
Core                                                251.53 x 89.64 um (332 rows)
Data macros of one bank with halos and channel      89.88 um wide
Span between the data macros of the two banks       71.77 um
Logic between the tag copies                        34.33 um (x 109.7 to 144.0 in the slice)
==================================================  ==========================================

8.3 Program table
-----------------

The program table takes the slice's 92 um height, so that it fills the middle
band and leaves a strip of 7.1 um above and below it for the top's east to
west routes. Its four macros stand in one column at its center, as two
mirrored pairs stacked 2 um apart (45.44 x 88 um with halos). The AXI logic
lies west of the column and the request and fill logic east of it, so the AXI
pins and the pins toward the L1.5 each have a full edge. Rows are cut above
and below the column. The width follows from 54% after the clock tree in the
same way as the slice's (the port budget note, section 2.2), which gives an
outline of 88.83 x 92 um in run 15 (commit ``ae7a241``).

8.4 Middle band and L1.5
------------------------

The L1.5 places ways 0 and 1 west of the die center and ways 2 and 3 east of
it. A mirrored pair holds the same beat of the group's two ways. Only the hit
way is read, so the pair's read data is selected by way and registered beside
its pin channel, and only one 256-bit bus for each pair crosses the macros
toward the center. A group of two pairs is 155 x 84 um, or 157 x 86 um with
halos. The tag macro and the broadcast register sit in a 40 um column between
the groups, so the L1.5 spans 350 um from x 125.2 to x 475.2. This leaves
31.4 um between the program table and the L1.5 for ring nodes 0 and 1 (run 20,
commit ``ae7a241``).

Only M7 is left to the top over a partition, and it runs north to south. The
top's east to west routes therefore run in the middle band, in the band gaps
and in the 7.1 um strips above and below the program table. For this reason
the clock, reset and ring pins enter the west edge in the strip above the
program table, and ``scan_en`` with the chains of the program table and the
top in the strip below it. The chains of the slices enter and leave in the
band gaps, so that a chain of slice 1 or 3 does not cross the die.

8.5 Die size
------------

The die kept the planned 600 x 300 um outline, rounded up to whole rows,
as 600.48 x 300.24 um through the clock tree (run 20, commit ``ae7a241``).
Routing then widened the east-west route strips from 5 to 10 um and moved the
program table 15 um off the west edge, so the routed top is 612.36 x 306.18 um,
still 2:1 (run record of the top's route, commit ``7d30a71``). The positions
in section 8.1 are those of run 20. The floorplan grows the die only if one
of the needs below no longer fits.

==========================================================  ==========
Need                                                        Size (um)
==========================================================  ==========
Width of two slices with their edge strips                  517.4
Width of the middle band, mirrored about the die center,    573.7
with 18 um kept for ring nodes 0 and 1
Height of three bands, two edge strips and two route        296.0
strips of 5 um
==========================================================  ==========

The spare width holds the band gaps and the east end of the middle band, and
the spare height widens the route strips beside the program table to 7.1 um.
The die area is shared as follows.

=======================================  ==========  =======
Content                                  Area (um2)  Share
=======================================  ==========  =======
Slices, 4 x 253.69 x 92 um               93,358      51.8%
Program table, 88.83 x 92 um             8,172       4.5%
L1.5 macros with halos                   27,828      15.4%
Edge strips                              8,907       4.9%
Top logic and routes                     42,023      23.3%
Die, 600.48 x 300.24 um                  180,288     100%
=======================================  ==========  =======

The top's cells take 4,388 um2 after its clock tree (run 20, commit
``ae7a241``), about 10% of the area left to the top, so the top has no
utilization target.

8.6 Pins against the edges
--------------------------

Pins on the north and south edges use M5 and pins on the west and east edges
use M4. Both layers have a 48 nm track pitch. The pins of each level are
arranged as listed below.

========================  ===============================================  =====  =====  ==============================================
Edge                      Ports                                            Pins   Layer  Stretch
========================  ===============================================  =====  =====  ==============================================
Slice, north              responses of ports 0 and 1                       272    M5     x 1.08 to 109.68 over bank 0, 0.40 um pitch
Slice, north              requests and ready of all ports, drain           140    M5     x 109.68 to 144.01 over the logic, 0.25 um
                                                                                         pitch
Slice, north              responses of ports 2 and 3                       272    M5     x 144.01 to 252.61 over bank 1, 0.40 um pitch
Slice, south              miss, fill, retirement, registers, clock,        412    M5     71.8 um over the logic and both tag copies
                          reset, scan
Program table, west       AXI4                                             309    M4     the whole edge
Program table, east       L1.5 request and fill, retirement, registers,    423    M4     the whole edge
                          clock, reset, scan
Die, north or south       fetch and drain of one core                      684    M5     over its slice's fetch and drain pins
Die, north or south       scan chains of two slices                        8      M5     in the band gap
Die, west                 AXI4                                             328    M4     beside the program table
Die, west                 clocks, resets, ring                             70     M4     7.1 um strip above the program table
Die, west                 ``scan_en``, chains of the program table and     13     M4     7.1 um strip below the program table
                          the top
========================  ===============================================  =====  =====  ==============================================

The slice's fetch and drain pins spread over its whole north edge, because
M5 passes over the macros, which block only M1 to M4. The requests lie over
the logic, since their F0 skid paths are the slice's tightest. A response pin
is driven by its F4 register through one buffer, and the farthest lies about
110 um from the logic. The die's fetch and drain pins of each core stand on
the die edge over its slice's pins, so each net passes the top's buffer in
the edge strip and drops straight to the slice pin. ``clk`` enters on the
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

8.8 Frozen outlines
-------------------

The outlines below were frozen with the first RTL freeze (commit ``bf225a1``).
Every later change of the RTL or the layout keeps them, and the top's die
area joins the targets of section 14 as a goal. The partitions' floorplans
set their dies to these widths, so a change of the cell count moves the
utilization. Each core starts 1.08 um
inside the die, on whole rows of 0.27 um, and the partitions' rows are cut
away under their macros.

===================  =====================  ==========================================  ==========
Level                Die (um)               Core, south-west to north-east (um)         Rows
===================  =====================  ==========================================  ==========
``fetch_slice``      254.556 x 92.000       (1.080, 1.080) to (253.476, 90.720)         332
``program_table``    88.830 x 92.000        (1.080, 1.080) to (87.750, 90.720)          332
``whaleback_l1i``    612.360 x 306.180      (1.080, 1.080) to (611.280, 304.830)        1,125
===================  =====================  ==========================================  ==========

The top's die is 187,492 um2 (0.187 mm2).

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

Sign-off requires a buffer at every port of every level, so a fetch net
passes one buffer at the top's edge and another at the slice's edge. The
partitions' budgets are derived from the placed top floorplan in the port
budget note and are listed below. Each counts from the mean clock arrival at
the partition's registers.

=================  ==========================================  ==========================  ===================
Partition          Ports                                       Budget (ps)                 Port budget note
=================  ==========================================  ==========================  ===================
``fetch_slice``    ``fetch_*``                                 650 in and out              section 3
``fetch_slice``    ``drain_req_*``                             650 out                     section 3
``fetch_slice``    ``drain_ack``                               520 in                      section 3
``program_table``  ``axi_*``                                   510 in, 450 out             section 6
both               retirement links                            560 at each end             section 4
``fetch_slice``    ``miss_*``, ``fill_*``                      420                         section 5
``program_table``  ``pt_req_*``, ``pt_fill_*``                 400                         section 5
both               ``reg_*``, ``init_done``, ``rst_n``         300                         section 7
both               scan ports                                  4,000 in ``shift``, 100     section 9
                                                               otherwise
=================  ==========================================  ==========================  ===================

The miss, fill and L1.5 request paths pass a register of the top near the
die center, so each partition budget covers only the route and the top's
logic on its own side of that register. The retirement signals run straight
between the program table and the slices, and the two ends share one cycle.
The top's ``rst_n`` pin reaches ``fetch_req_ready``, ``axi_arvalid`` and
``axi_rready`` through the gates that force them low, and these paths are
bounded to one core period (the port budget note, section 8).

The fetch inputs run straight from the top's pins into the slices, so
their setup at SS and their hold at FF leave each other only a few
picoseconds. The slices' pins take the clock about 230 ps (SS) and 72 ps
(FF) before the top's mean arrival, against which the budgets count, while a
slice's own hold time at these pins is about 80 ps at FF. A timing ECO on
each routed database closes such paths one endpoint at a time, pairing a
faster buffer in front with an SLVT hold buffer at the pin where needed
(run record 16). Flat timing counts the top's budgets from the top's own
registers, as the top's runs do; counted from the mean of every register,
partitions included, the fetch response outputs would miss setup by up to
16 ps and the slices' fetch inputs hold by up to 4 ps (run 51).
From release 1.1 the top's timing ECO also takes out the hold buffers that
its global route put in front of output ports with less than 30 ps of setup
at SS, while hold at FF keeps 20 ps, and swaps the buffers left in front of
such a port for faster ones. The global route times these outputs against a
reference register picked before any wire estimate, which arrives about
45 ps late at FF, so it pads them for hold they already have, and flat
timing reads a slice's output paths up to 18 ps worse than the top does
(run record 28).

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

The widths and pitches of the straps are listed below, with the reason for
each. A strap pair holds one VDD and one VSS strap.

=====  =============  ================  ===============  ==================================================
Layer  Width (um)     Pitch, partition  Pitch, top       Reason
=====  =============  ================  ===============  ==================================================
M5     0.120          1.08 um           2.16 um          At 2.16 um the slice's last row beside a data
                                                         macro ran 2.5 um past its strap and dropped 0.51%
M6     0.288          4.32 um           4.32 um          The partitions' supply pins
M7     0.544          none              5.40 um          Carries each slice's current down to its M6 pins;
                                                         at 10.8 um the slices' own power dropped 4.9% at
                                                         the top (run 51)
M8     1.600          none              10.0 um          At 25 um the same drop was 2.8% (run 52)
M9     1.600          none              25.0 um          Fed from the bumps
=====  =============  ================  ===============  ==================================================

The core straps stop 0.5 um above and below each memory of the top, so that
they reach the first row beside it. At a 1 um keep-out, the VSS rail of the
first row above the L1.5 data macros lay just inside it, got no strap, and
dropped 2.91% while VDD dropped 2.18% (run 53). Every stage after the
floorplan checks that every point of every row rail lies within 3 um of an
M5 strap of its net.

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
with the test enable on ``scan_en``. Every tree is built with 30 ps of skew
allowed.

The cores see the block as one, so the port budgets count from the mean
arrival of every register of the block, the partitions' included, while the
top's own constraints see only the top's registers. Each partition's clock
pin has a leaf buffer of its own, and the top's timing ECO chooses its cell
(with a second buffer in front where that helps), on the extracted wires,
so that the partition's registers arrive at the top's mean at SS and FF.
The arrival of the clock at the registers of each level, timed flat across
the levels on the routed netlists of run 64 (``make flat-timing``), is
listed below in ps, taken midway between early and late, without the
memories and clock gates.

============  ================  ========  ===================  ===================
Clock         Registers         Count     SS min, mean, max    FF min, mean, max
============  ================  ========  ===================  ===================
``clk``       top               3,847     385, 399, 412        250, 267, 283
``clk``       program table     2,981     390, 398, 404        257, 264, 272
``clk``       slice 0           4,117     390, 397, 402        257, 264, 271
``clk``       slice 1           4,117     391, 399, 404        261, 267, 274
``clk``       slice 2           4,117     392, 400, 405        256, 263, 270
``clk``       slice 3           4,117     393, 400, 405        265, 271, 278
``clk``       all               23,296    385, 399, 412        250, 266, 283
``ring_clk``  top               1,206     281, 290, 303        192, 201, 213
============  ================  ========  ===================  ===================

Skew is 27 ps at the top's own registers, 14 ps in the program table and
13 ps in each slice at SS, and 27 ps over all registers of ``clk``. The
mean of every register lies 0.3 ps after the top's at SS and 1.1 ps before
it at FF. A partition's own registers arrive later when the edge at its
clock pin is slower (by about 8 ps at 40 ps of slew in a slice at SS), so
its views give that arrival for a range of slews, and the balance reads it
at the slew of the pin. Sign-off reports skew and latency over one level's
registers only.

12. Scan
========

The design has 14 scan chains, each in one clock domain. Their assignment to
the levels is given in the interface specification, section 11. Scan
flip-flops replace the plain ones after the floorplan, and the chains are
stitched in placement order after the first global placement, in equal
lengths within each level. The kit's scan flip-flop has only an inverted
output, so the data inverts at each stage of a chain. No chain ends on the
first stage of a synchronizer. Shift runs at 100 MHz with the scan port
budgets of section 9. Each spare register is a stage of a chain (section
15.3). The chains hold 2,071 and 2,068 flops in each slice, 1,500 and 1,499
in the program table, and 1,291, 1,293, 1,290 and 1,168 in the top's own
logic, as counted from the routed netlists of run 90 by the scan shift
simulation (verification plan, section 5.1), which shifts a pattern through
every chain at every level.

13. Utilization and threshold voltages
======================================

Each partition must reach 54% utilization, as defined in section 8.2. The
statement of work gives the figure. The stage at which it is measured and
the tolerance are this plan's own choice: the floorplan check judges it on
the database after the clock tree and its repair, and allows 2 points either
side, since routing can still add cells. The routed figure is reported
beside it.
The cells mix RVT, LVT and SLVT, and SLVT cells must stay at or below 25% of
the cells of each level. The floorplan check reports the SLVT share of each
partition, and the flow reports the top's.

14. Targets and results
=======================

The targets are listed below with the plan's estimate and the latest measured
figure. The figures come from run 90, release 1.3's ``make signoff`` from a
fresh clone of commit ``4fd3acd``. Timing is sign-off's own unless marked.

===================================  ====================  =======================  ===================================
Target                               Limit                 Plan estimate            Measured (run 90)
===================================  ====================  =======================  ===================================
Setup at SS with OCV, slice          0 ps at 0.888 ns      F2 at about 730 ps       +1.5 ps
Setup at SS with OCV, program table  0 ps at 0.888 ns                               +4.8 ps
Setup at SS with OCV, top            0 ps at 0.888 ns                               +5.6 ps
Hold at FF                           0 ps                                           +10.6 ps slice, +12.4 ps program
                                                                                    table, +6.3 ps top
Flat timing of the block             0 ps at 0.888 ns                               +4.5 ps setup at SS, +5.1 ps hold
                                                                                    at FF, both modes (flat script)
L1 hit, request pin to response pin  5 cycles              5 cycles                 5 cycles, longest serial hit
                                                                                    (``test=workload``)
L1.5 hit, miss port to first beat    8 cycles at most      7 cycles                 7 cycles (probe at the slice ports)
Fetch rate per slice                 36 GB/s               36 GB/s                  36.04 GB/s
Utilization after the clock tree     54%, 2 points either  54% in the planned       54.4% slice, 54.2% program table
                                     side                  outlines                 (57.7% and 56.5% routed)
SLVT share                           25% at most                                    12.6% slice, 2.3% program table,
                                                                                    16.4% top, routed
Static IR drop, each partition       0.5%                  about 0.35%              0.27% slice, 0.14% program table
Static IR drop, top                  2.5%                  2.3 to 4.7% with single  0.72% on the worse rail (bump
                                                           feeds                    feed)
Power, workload at TT                                      206 mW in the macros     72.4 mW slice, 23.6 mW program
                                                                                    table, 405.5 mW in all
Routing overflow and DRC             none                                           no router marker at any level;
                                                                                    DRC clean on the sampled windows
LVS                                  clean                                          clean at every level, metal traced
                                                                                    to the cells' pins (no LVS deck)
Scan chain lengths                                                                  section 12, every chain shifts
===================================  ====================  =======================  ===================================

Every level meets the placed setup target of -44 ps (runs 14, 15 and 20). The
top's only placed miss lies on the L1.5 pair read path, which its clock stage
repairs (run 20).
The slice's worst path after its clock tree is not F2 but the F0 skid path
from ``fetch_req_valid``, which starts at the 650 ps input budget (run 14).
In run 90 the slice's worst sign-off path is still one of them, from
``fetch_req_valid[2]`` to its port's ready register through three hold
buffers, at +1.5 ps.
The L1.5 hit is counted between the slices' internal miss and fill ports,
which the sign-off bench may not see, by a probe of its own
(``make l15-bound``).

The cell counts of synthesis are listed below against the plan's estimates.
The slice is counted four times in the total.

=======================  =============  ===============  ==============  ======  ===============
Level                    Plan estimate  First synthesis  Run, commit     Now     Run, commit
=======================  =============  ===============  ==============  ======  ===============
``fetch_slice``          20,000         13,261           2, ``667c54e``  14,854  90, ``4fd3acd``
``program_table``        18,000         9,016            3, ``4ca4f0d``  9,268   90, ``4fd3acd``
``whaleback_l1i`` (own)  14,000         13,516           4, ``a636f55``  16,218  90, ``4fd3acd``
Total, four slices       112,000        75,576                           84,902
=======================  =============  ===============  ==============  ======  ===============

Every level came out well under its estimate. ``FILL_LINES`` was therefore
raised from 2 to 3 in run 12, the largest allowed value, which adds 755 cells
to each slice. The total still reaches only 75% of the planned 112,000 cells,
and no logic was added to close the gap. Each level stays far inside its
sign-off cell limit.

15. Spare cells
===============

Every level holds groups of spare cells in its logic, so that a later
functional change can be laid in metal alone. The cells are added by a
layout stage between placement and the clock tree, and the sign-off limits
apply to the design with them.

15.1 Mix
--------

Each group holds the same 29 cells, listed below. The gates are the kinds
and drives that the stale-fill change maps onto (section 15.5), with a few
common gates beside them for a change of another shape. All are LVT (the
kit's names end in ``_ASAP7_75t_L``), because a late change lands on paths
that closure left with little slack, and a cell in metal cannot be resized
to a faster flavor afterwards. The tie cell is RVT.

===========  =====  ==========================================================
Cell         Count  Use
===========  =====  ==========================================================
``INVx1``    3      polarity, since the scan register has only an inverted
                    output, and the inverters of the change
``BUFx2``    2      hold repair, and drive on a long net
``NAND2x1``  2      general logic
``NOR2x1``   2      general logic
``AND2x2``   1      general logic
``AND3x1``   1      AND3 of the change
``OR2x2``    1      OR2 of the change, and the second half of its OR5
``OR3x1``    1      OR3 of the change
``OR4x1``    1      OR4 of the change, and the first half of its OR5
``XOR2x2``   4      handle comparison of the change
``XNOR2x2``  1      a comparison of the other polarity
``AO21x1``   1      general logic
``AO22x1``   1      general logic
``AO32x1``   2      AO32 of the change
``AO221x1``  1      AO221 of the change
``OA21x2``   1      OA21 of the change
``AOI21x1``  1      general logic
``OAI21x1``  1      general logic
``SDFHx1``   1      a new register, on a scan chain
``TIELOx1``  1      the group's tie cell
Total        29
===========  =====  ==========================================================

15.2 Groups
-----------

Each group stands in the logic that a change there would join. The layout
stage finds its place by a query on the placed design, as listed below.

======================  =================  ===================================================
Group                   Level              Place
======================  =================  ===================================================
``tag_west``            ``fetch_slice``    halfway between the write pins (``w*``) of bank
                                           0's tag macro and the cells that drive them
``tag_east``            ``fetch_slice``    the same for bank 1
``miss_queue``          ``fetch_slice``    mean of the miss queue's registers
``fill_buffer``         ``fetch_slice``    mean of the cells that the fill ports reach
                                           through their port buffers
``retire``              ``fetch_slice``    mean of the retirement block's registers
``merge_table``         ``program_table``  mean of the merge table's registers
``axi_master``          ``program_table``  mean of the cells behind the AXI ports' buffers
``ecc``                 ``program_table``  mean of the table's registers, where the SEC-DED
                                           decode sits
``l15_pipeline``        ``whaleback_l1i``  mean of the L1.5 pipeline's registers
``miss_arbiter``        ``whaleback_l1i``  mean of the miss arbiter's registers
``ring_node0`` to 5     ``whaleback_l1i``  mean of each ring node's registers
Spread                  ``whaleback_l1i``  the rest of the top's logic, on an 80 um grid
======================  =================  ===================================================

The tag groups stand in the tag write-enable logic, where the stale-fill
change lands. The spread places a group at the mean of the top's cells
around each point of an 80 um grid that has at least 80 of them within
25 um in x and y. A point whose group would stand within 40 um (x plus y) of
another group is skipped. Port buffers within 8 um of the core edge are not
counted, to keep groups out of the edge strips.

The groups of run 72, the first build with spares, are listed below. The
place is the query's point in the level's coordinates. Each group is then
legalized into the free sites around it with the other cells held where
they stand, and the span is that of its cells afterwards. Later stages'
legalization moved the gates and tie cells by 2.9 um at most in run 77.
The register is not held, so that the tree builder can drive it, and the
clock stage's repair moved registers by up to 14.1 um in run 77, so the
floorplan check allows a register 15 um from the mean place of its group's
other cells, against 10 um for those.

===============  =================  ===============  ===========
Group            Level              Place (um)       Span (um)
===============  =================  ===============  ===========
``tag_west``     ``fetch_slice``    (112.96, 48.73)  3.40 x 2.70
``tag_east``     ``fetch_slice``    (131.61, 48.73)  3.48 x 2.70
``miss_queue``   ``fetch_slice``    (128.95, 62.39)  3.35 x 2.97
``fill_buffer``  ``fetch_slice``    (126.71, 36.13)  3.32 x 3.51
``retire``       ``fetch_slice``    (132.26, 13.84)  3.24 x 3.78
``merge_table``  ``program_table``  (40.24, 35.01)   1.49 x 3.78
``axi_master``   ``program_table``  (7.00, 47.10)    4.56 x 3.51
``ecc``          ``program_table``  (48.36, 47.72)   3.54 x 6.48
===============  =================  ===============  ===========

The counts at each level are listed below, where n is the number of spread
groups that the top's run places.

=================  ======  ============  =========  ===========
Level              Groups  Spare cells   Instances  In all
=================  ======  ============  =========  ===========
``fetch_slice``    5       145           4          580
``program_table``  3       87            1          87
``whaleback_l1i``  8 + n   29 x (8 + n)  1          232 + 29 n
Total              31 + n                           899 + 29 n
=================  ======  ============  =========  ===========

15.3 Tie-off, clock and scan
----------------------------

Each gate input and the register's D are held low by the group's
``TIELOx1``, the kit's tie cell. No input floats and no output switches.
A change lifts the inputs that it uses off the tie net in metal. The gates,
the tie cell and the tie net are marked so that no later repair sizes,
buffers or splits them. Without that mark, the clock stage's repair of run
72 moved 53 of each group's 69 inputs onto tie cells of their own (265 cells
in the slice and 159 in the program table), which a change in metal could
not use. The register is not marked, because the tree builder must be free
to drive its clock pin.

The register's clock pin joins ``clk`` itself, ahead of every clock gate,
so that it loads its D in every cycle as a register of new logic must. The
clock stage builds its tree afterwards with the register as a sink. The
register takes the scan enable of the nearest scan flop on that ungated
clock and is spliced into that flop's chain just ahead of it. Each spare
register lengthens one chain by a flop, and the chain lengths of section 12
are those of release 1.0. In run 72 the nearest scan flop was taken
without regard to clock gates, and the registers of ``tag_west``,
``merge_table`` and ``axi_master`` landed on gated leaves, where a new
register would hold its value while the gate is shut. The stage was
changed before the next build.

15.4 Names and counts
---------------------

The name of each spare cell begins with ``spare_`` and names its group,
as listed below.

===============================  ==================================================
Object                           Name
===============================  ==================================================
Gate or register                 ``spare_GROUP_NN_KIND`` (for example
                                 ``spare_tag_east_27_SDFHx1``)
Tie cell                         ``spare_GROUP_tie``
Tie net                          ``spare_GROUP_low``
Net from the register's output   ``spare_GROUP_NN_SDFHx1_scan``
===============================  ==================================================

NN runs from 00 to 27 in the order of the mix, and KIND is the cell without
the kit's suffix.

The spare cells count in the figures of sections 13 and 14 as listed below.

=============  =====================  =============================================
Figure         Spare cells            Reason
=============  =====================  =============================================
Utilization    counted                they occupy sites
SLVT share     left out of the        none is SLVT, and they are not logic of the
               logic-cell count       design
Power          counted in sign-off's  the gates' inputs are static, and they draw
               power                  leakage only. The register's clock pin
                                      toggles with its leaf.
Cell counts    not counted            they are added after synthesis
=============  =====================  =============================================

In run 72 the spares raised the slice's utilization after placement from
51.0% to 51.3% and the program table's from 50.9% to 51.1%. The synthesized counts of section 14 do not contain
them, and no figure presents them as function.

15.5 Size
---------

The mix is sized from the stale-fill change of section 7, synthesized from
the patched RTL and compared with the base netlist. The change adds 24
gates and one register (the arm register ``install_armed``) and frees the
4 old valid-bit gates. It changes 9 endpoints: the valid bit of each way in
the tag write data (``wd_in[15]``, ``[31]``, ``[47]`` and ``[63]``, each one
net to both tag macros) and the arm register's D. That D is the
register's synchronous reset, ``retire_free``, the start of the walk and
the register's own output, as the synthesis of the patched RTL builds it
(an ``OR3x1``, an ``OA21x2``, an ``AND3x1`` and inverters). The change also
reads ``retire_free``, which release 1.1's base slice leaves unread, so that port
takes a spare ``BUFx2`` as its port buffer. Its cells map onto the mix as
listed below. The OR5 becomes an OR4 and an OR2, and the register takes an
``SDFHx1``.

===========  ==================================  ====  ============
Spare cell   Cells of the change on it           Used  In one group
===========  ==================================  ====  ============
``XOR2x2``   8 ``XOR2x2``                        8     4
``INVx1``    4 ``INVx1``                         4     3
``AO32x1``   4 ``AO32x1``                        4     2
``AO221x1``  2 ``AO221x1``                       2     1
``OR4x1``    ``OR4x1``, and the OR5's ``B`` to   2     1
             ``E``
``OR2x2``    ``OR2x2``, and the OR5's ``A``      2     1
             with the OR4's output
``OR3x1``    ``OR3x1``                           1     1
``OA21x2``   ``OA21x2``                          1     1
``AND3x1``   ``AND3x1``                          1     1
``BUFx2``    port buffer of ``retire_free``      1     2
``SDFHx1``   ``DFFHQNx1``                        1     1
Total        24 gates and 1 register             27    29
===========  ==================================  ====  ============

Pin ``A`` of the kit's wide OR is its fastest, and synthesis puts the
latest input there, so that input goes to the OR2, one gate from the
output. A base buffer in front of a changed endpoint stays in front of it,
so the valid-bit nets keep the base's drive and hold repair (2 buffers in
run 77). The change needs 27 spare cells against the 58 of two groups, so
the five groups of a slice hold it with room for a second change of its
size.

The mapping takes a free spare of each kind nearest the pins that the cell
joins, and then keeps moves and swaps between spares of one kind while they
shorten the wire that the change adds, which is the distance from each
net's driver to each pin that the change puts on it. The spares that it
took in run 77 are listed below, by group.

=================  ==================================================  =====
Group              Cells of the change                                 Count
=================  ==================================================  =====
``tag_west``       2 valid-bit ``AO32x1``                              2
``tag_east``       2 valid-bit ``AO32x1``, 2 ``XOR2x2``, ``AO221x1``,  8
                   ``INVx1``, ``OR4x1``, the OR5's ``OR2x2``
``fill_buffer``    4 ``XOR2x2``, ``AO221x1``, ``OR2x2``, the arm       11
                   register, ``OR3x1``, ``OA21x2``, 2 ``INVx1``
``miss_queue``     2 ``XOR2x2``, the OR5's ``OR4x1``, ``AND3x1``,      5
                   ``INVx1``
``retire``         port buffer of ``retire_free``                      1
=================  ==================================================  =====

The comparison sits beside the fill buffer's line-handle select and the
retiring handle, and the valid-bit gates beside each tag copy's write pins.
The ``retire`` group's buffer stands about 20 um from the ``retire_free``
pin. Each valid-bit net runs about 37 um from the west copy's pins to the
east copy's. The distances from the two tag groups to the logic that the
change joins are listed below, measured on run 72's placement from the
centre of each group, in x plus y. A group's cells lie within 3 um of its
centre.

==========================================  ==============  ==============
Logic                                       ``tag_west``    ``tag_east``
                                            (um)            (um)
==========================================  ==============  ==============
Write pins of its bank's tag macro, mean    5.3             15.1
Valid-bit pins of that macro                5.1 to 9.7      15.0 to 19.6
The 4 old valid-bit gates                   4.2 to 6.6      12.9 to 17.6
Retiring handle, 10 registers               14.4 to 20.2    3.9 to 9.4
Fill-buffer line handles, 30 registers      12.4 to 34.4    8.6 to 30.5
==========================================  ==============  ==============

The slack of the new paths at the flow's extraction in run 77 is +34.1 ps
of setup at SS into the valid-bit pins and +54.8 ps of hold at FF, and
+127.2 ps of setup and +9.0 ps of hold at the arm register's D. On the
worst path at SS, the base's line-handle select settles 427 ps after the
launch register's clock, and the comparison, the OR tree, the valid-bit
gate and the kept buffer take another 332 ps.

From release 1.1 synthesis fixes each value that the RTL leaves open as it
reads the text, rather than choosing it freely during optimization. The
value that matters here is that of a fill-buffer line read at index 3. The
line index has 2 bits, but ``FILL_LINES`` is 3. No line 3 exists and the
index never holds 3, and either choice is equal to the RTL. With a free
choice the base and the patched syntheses chose apart on that read, and
the change had to copy the handle bits of the tag row too. The change
under the two settings is listed below.

======================================  ===========  ==================  =========
Open values                             Gates added  Base gates removed  Endpoints
======================================  ===========  ==================  =========
Fixed as read (release 1.1)             24           4                   9
Chosen freely (release 1.0)             74           54                  89
======================================  ===========  ==================  =========

With the free choice the change would need 74 gates, more than the 56 cells
of the two tag groups.
