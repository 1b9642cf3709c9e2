=====================================
Whaleback-L1I interface specification
=====================================

1. Overview
===========

Whaleback-L1I is the instruction cache of one four-core shader cluster. It
caches instructions by program handle (10 bits) and offset (14 bits, in
16-byte chunks), serves sixteen sub-core fetch ports, fills from the L2 fabric
over a 256-bit AXI4 read master, and is configured over a register ring on its
own clock. This document specifies everything seen at the top-level ports and
through the registers, and the interfaces between the top level and its two
hardened partitions. The plan (doc/plan.rst) gives the floorplan and clocking.

The design has three levels.

========================  ====================  =================================
Level                     Instances             Contents
========================  ====================  =================================
``whaleback_l1i``         top                   L1.5, miss arbiter, fill
                                                broadcast, register ring, resets
``fetch_slice``           ``u_slice0`` to 3     two banks of 16 KB, miss queue,
                                                fill buffer, tag walk
``program_table``         ``u_program_table``   1,024 entries, merge table,
                                                AXI4 read master, retirement
========================  ====================  =================================

2. Clocks, resets and modes
===========================

The clocks and resets are listed below.

==============  ====================================================================
Signal          Description
==============  ====================================================================
``clk``         Core clock, 1.125 GHz (period 0.888 ns). All ports but the ring's.
``ring_clk``    Ring clock, 200 MHz, asynchronous to ``clk``.
``rst_n``       Core reset, active low. Asserted asynchronously, released through
                a two-stage synchronizer at the top and a pipelined reset tree.
``ring_rst_n``  Ring reset, active low, the same in the ring domain.
``scan_en``     Scan shift enable. Held at 0 in the functional mode.
==============  ====================================================================

The functional mode (``func``) runs both clocks at their functional periods
with ``scan_en`` at 0. The scan shift mode (``shift``) runs both clocks at
10 ns with ``scan_en`` at 1. ``scan_in[13:0]`` and ``scan_out[13:0]`` carry the
14 chains. Until the chains are stitched, ``scan_out`` is driven low.

3. Addressing
=============

A fetch names a handle ``H`` and an offset ``O`` in 16-byte chunks. A line is
64 bytes, ``line = O[13:2]`` and ``chunk = O[1:0]``. Chunks 0 and 2 of a line
lie in bank 0 of a slice, chunks 1 and 3 in bank 1 (``bank = O[0]``).

====================  =========================================================
Quantity              Definition
====================  =========================================================
Slice set             ``O[8:2] ^ H[6:0]`` (128 sets, 4 ways)
Slice tag way         valid, ``H[9:0]``, ``O[13:9]`` (16 bits)
Slice data row        ``{set, O[1]}`` in the macro of (bank, way)
L1.5 set              ``O[9:2] ^ H[7:0]`` (256 sets, 4 ways)
L1.5 tag way          valid, ``H[9:0]``, ``O[13:10]`` (15 bits in a 16-bit field)
Physical line         ``base(H) + line``, 38 bits
Physical address      ``{base(H) + line, 6'b0}``, 44 bits
====================  =========================================================

The data of a fetch is the 16 bytes at physical address
``{base(H) + line, O[1:0], 4'b0}``, byte ``k`` of the chunk in bits
``8k+7:8k`` of the response. Software must not change the memory of a program
while its handle is ``VALID`` or ``RETIRING``, and must keep
``base + length`` within 2^38 lines.

4. Fetch ports
==============

4.1 Signals
-----------

Port ``p`` (0 to 15) is sub-core ``p mod 4`` of core ``p / 4``, and core ``c``
is served by slice ``c``. Field ``p`` of a bus occupies bits ``[w*p+w-1 : w*p]``
for a field of width ``w``. All signals are on ``clk``.

=======================  =====  =====  ==================================================
Signal                   Dir    Width  Description
=======================  =====  =====  ==================================================
``fetch_req_valid``      in     16     Request valid
``fetch_req_ready``      out    16     Request ready, from a register
``fetch_req_handle``     in     160    Handle, 10 bits a port
``fetch_req_offset``     in     224    Offset in chunks, 14 bits a port
``fetch_req_warp``       in     96     Warp tag, 6 bits a port
``fetch_rsp_valid``      out    16     Response valid, one cycle a response
``fetch_rsp_data``       out    2048   Instruction chunk, 128 bits a port
``fetch_rsp_warp``       out    96     Warp tag of the response
``fetch_rsp_error``      out    16     The fetch failed; data is all zeros
=======================  =====  =====  ==================================================

4.2 Behaviour
-------------

A request transfers on a rising edge of ``clk`` at which ``fetch_req_valid`` and
``fetch_req_ready`` are both high. The handle, offset and warp tag must be held
stable while valid is high and ready is low. A request may be withdrawn
(valid low) before it transfers, and is then not served. Every transferred
request gets exactly one response on its own port, with its warp tag. There is no
back-pressure on responses. A core must not present a warp tag that is still
outstanding on the same port.

A request transferred in cycle ``t`` that hits without contention gives its
response in cycle ``t + 5``, the bound set by the architecture. Contention is
another port's fetch to the same bank, a fill install or walk step on the bank,
a replay of the same port, or a miss queue too full to take the fetch if it
missed: while fewer than two miss-queue entries are free, new fetches wait in
their port's request register, hits included. While one entry is free, it
is offered to one bank a cycle, the two banks in turn, and the ports of a
bank take turns round-robin. Each port's request register has two entries,
so a port can transfer a request in every cycle while its fetches flow.
Response order is free between ports and between the warps of one port.

Each slice has two banks. In each cycle, each bank starts at most one fetch,
and each port at most one fetch over both banks, replays included. Fills and
the tag walk take a bank ahead of fetches, and fetches take turns round-robin
over the ports. Two fetches of different ports to different banks complete in
the same cycle, so a slice returns up to 32 bytes a cycle (36 GB/s at
1.125 GHz).

A fetch that misses allocates one of the slice's ``FILL_LINES`` fill-buffer
lines (3 in this design) or joins the line that already waits for the same
handle and line, and waits in the slice's miss queue (8 fetches). When the
fill completes, the line is installed in both tag copies and the data macros,
in the way that tree pseudo-LRU chooses (the way used last in a set is never
the victim; valid bits play no part in the choice, and after a reset every
set's tree points at way 0), and the waiting fetches replay and hit. After an error fill, nothing is
installed and every fetch waiting on that line responds with
``fetch_rsp_error`` high. While the fill buffer or the miss queue is full, a
missing fetch waits in the slice and is retried, and it is never dropped.
While a fetch waits for a fill-buffer line, newer misses allocate none, so
the retrying fetch takes the next free line. Waiting requests are served in
turn at every shared point of the miss path (the last free miss-queue
entry between the banks, fill-buffer lines at the miss port, slices at the
L1.5's request to the program table, error fills in the program table), so
the wait of a fetch is bounded by the requests ahead of it and not by the
length of the load.

A fetch responds with ``fetch_rsp_error`` when its handle is ``FREE``, when
it misses while its handle is ``RETIRING`` and all four slices have reported
drained (a hit on a line not yet walked returns data), when its
line is not below the entry's length, when the entry has an uncorrectable
error, or when the fabric answers its line's read with an error response.
The entry's state and length are those read when the fetch's miss reaches
the program table, so a fetch transferred just before a field 1 write is
answered can get the new program's chunk. A fetch also fails when a failed
read of its line delivers a beat while it waits, even if its own read was
good.

4.3 Where requests meet
-----------------------

The outcome of requests that meet on one address or resource is given below.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Two ports fetch one line in one cycle           Both are served. A missing line is requested
                                                once, and both fetches wait on one fill-buffer
                                                line.
Two ports fetch one bank in one cycle           One starts (round-robin), the other starts in
                                                a later cycle.
Two warps of one port wait on both banks of     The replays start in different cycles, so the
one line                                        port returns one response a cycle.
A fetch reads the tags while its own line is    The fetch replays and hits after the install;
being installed                                 the line is requested once and installed in
                                                one way.
A fill and the tag walk on one set              The later read of the row waits for the
                                                earlier read-modify-write or is given the
                                                written row. Neither write is lost.
Two fills to one set                            The same rule; each line occupies one way.
Fill beats in either order, interleaved with    A fill-buffer line collects both beats of its
other lines                                     own line before anything is installed.
A line allocated after its beat 0 passed        Beat 0 comes from the fill of its own miss.
                                                The line takes every beat of its line that
                                                arrives while it waits (section 10.1), so
                                                beat 1 can come from the earlier fill.
==============================================  ================================================

5. Drain ports
==============

Each slice asks its core to drain a retiring handle. The signals are on
``clk``.

=======================  =====  =====  ==================================================
Signal                   Dir    Width  Description
=======================  =====  =====  ==================================================
``drain_req_valid``      out    4      Core ``c`` is asked to drain the handle
``drain_req_handle``     out    40     The retiring handle, 10 bits a core
``drain_ack``            in     4      The core runs no warp of that handle any more
=======================  =====  =====  ==================================================

``drain_req_valid[c]`` rises when a retirement starts and stays high, with the
handle stable, until ``drain_ack[c]`` is seen high. It falls in the next cycle.
``drain_ack`` is sampled only while ``drain_req_valid`` is high, so a core can
answer with a one-cycle pulse or hold the acknowledge longer. Fetches of the
handle that are still in flight after the acknowledge are served normally or
answered with an error fill, as section 4.2 states.

A core may acknowledge while fetches of the handle are still open, when no
warp waits on them (a stopped warp, for example). After the acknowledge it
must present no fetch of the handle until the entry has been written again.
Every open fetch is still answered, with the old program's chunk or with
``fetch_rsp_error`` (section 8.1).

6. AXI4 read master
===================

The program table reads lines from the L2 fabric over one AXI4 read master on
``clk``. Only the read channels exist.

=================  =====  =====  ========================================================
Signal             Dir    Width  Description
=================  =====  =====  ========================================================
``axi_arvalid``    out    1      Read address valid; low whenever ``rst_n`` is low
``axi_arready``    in     1      Read address ready
``axi_arid``       out    4      Merge-table entry of the read
``axi_araddr``     out    44     Line address, ``{base + line, 6'b0}``
``axi_arlen``      out    8      Always 1 (two beats)
``axi_arsize``     out    3      Always 5 (32 bytes)
``axi_arburst``    out    2      Always 1 (INCR)
``axi_rvalid``     in     1      Read data valid
``axi_rready``     out    1      Read data ready; low whenever ``rst_n`` is low
``axi_rid``        in     4      ID of the read data
``axi_rdata``      in     256    Beat ``b`` holds chunks ``2b`` (bits 127:0) and ``2b+1``
``axi_rresp``      in     2      OKAY (0), or an error response (2 or 3)
``axi_rlast``      in     1      Second beat of the burst
=================  =====  =====  ========================================================

Up to 16 reads are outstanding, each with its own ID. Read data of different
IDs may arrive interleaved and in any order, as AXI4 allows. An error response
on either beat turns the whole line into an error fill. ``axi_rready`` may be
low while the fill broadcast is busy. The core reset is also the reset of this
interface: the fabric's side must be reset with ``rst_n``, because reads in
flight at the reset are forgotten and their IDs are reused after it.

7. Register ring
================

7.1 Signals and frames
----------------------

The ring is a daisy chain of six nodes on ``ring_clk``: the program table
(node 0), the L1.5 (node 1) and slices 0 to 3 (nodes 2 to 5).

====================  =====  =====  ======================================================
Signal                Dir    Width  Description
====================  =====  =====  ======================================================
``ring_in_valid``     in     1      Word valid
``ring_in_data``      in     32     Word
``ring_out_valid``    out    1      Word valid
``ring_out_data``     out    32     Word
====================  =====  =====  ======================================================

Every frame has two words, sent in consecutive ring cycles: a header and a data
word. Frames may follow each other with no gap. The header is laid out as
follows.

========  ======  ===========================================================
Bits      Field   Meaning
========  ======  ===========================================================
31:30     kind    ``01`` command, ``10`` response
29:27     node    0 program table, 1 L1.5, 2 to 5 slices 0 to 3
26:24     op      0 read, 1 write, 2 retire
23:22     field   0 entry low word, 1 entry high word, 2 status
21:12     index   Handle (entry fields) or register number (status field)
11:8      status  Responses only: see below; 0 in commands
7:0       tag     Chosen by the host and returned in the response
========  ======  ===========================================================

A command's data word holds the write data (0 for other operations). A
response echoes node, op, field, index and tag, and its data word holds the
read data (0 for other operations and for any status but OK and ECC_ERROR).

======  =============  ====================================================
Code    Status         Meaning
======  =============  ====================================================
0       OK             Executed
1       BUSY           The node was running another command; not executed
2       IN_RESET       The unit's core domain is in reset or initializing
3       DENIED         Not allowed in the entry's state, or a write to a
                       read-only register; not executed
4       BAD_ADDRESS    No such field, register or operation at this node
5       ECC_ERROR      Entry read with an uncorrectable error; data as read
======  =============  ====================================================

7.2 Behaviour
-------------

Each node passes on frames that are not command frames addressed to it, in
order, with at least one ring cycle of delay. Frames of kind ``00`` or ``11``
pass every node unchanged. A command addressed to a node is
taken off the ring, and exactly one response frame with the same tag is sent
on from that node later. A command to node 6 or 7 comes out of ``ring_out``
unchanged. A node runs one command at a time: a command that reaches a node
still running one is answered BUSY in its own place on the ring, and a command
to a unit whose core domain is in reset or still initializing is answered
IN_RESET the same way. The ring has no back-pressure. A node that has a
response to send and no gap holds back the passing words by one frame and
returns to its normal delay at the next gap, so no word is lost at full rate.

A node hands its command to the core domain over a four-phase
request/acknowledge handshake through two-stage synchronizers. A read, write
or retire command typically completes about 8 ring cycles after it reaches the
node. A command that meets a core reset is answered IN_RESET or with its
unit's own answer, whatever the timing of the reset. A command handed to the
core domain just before ``rst_n`` falls is answered IN_RESET after ``rst_n``
is released, so its answer waits for the end of the core reset. The core
side of a node takes no command for 7 core cycles after its reset.

7.3 Program table registers (node 0)
------------------------------------

An entry is written in two commands: a write of field 0 stages the low word,
and a write of field 1 writes the whole entry from the staged low word and the
written high word. The entry formats are listed below.

========  =====  =========================================================
Field     Bits   Content
========  =====  =========================================================
0 (low)   31:0   Physical line base bits 31:0 (address bits 37:6)
1 (high)  5:0    Physical line base bits 37:32 (address bits 43:38)
1 (high)  18:6   Length in lines (0 to 4096)
1 (high)  21:20  State: 0 ``FREE``, 1 ``VALID``, 2 ``RETIRING``
1 (high)  other  Read as 0, ignored on write
========  =====  =========================================================

The commands of node 0 are listed below.

===============================  ===========================================================
Command                          Result
===============================  ===========================================================
read field 0 or 1, index H       The entry's word after correction; ECC_ERROR if
                                 uncorrectable
write field 0, any index         Stages the low word (OK)
write field 1, index H           If H is ``FREE`` (or uncorrectable) and the written state
                                 is ``FREE`` or ``VALID``: the entry is written with new
                                 check bits (OK). Otherwise DENIED.
retire, index H (any field)      If a retirement runs: BUSY. If H is not ``VALID`` or its
                                 entry is uncorrectable: DENIED.
                                 Otherwise H becomes ``RETIRING`` and its retirement
                                 starts (OK at the start, not at the end).
read field 2, index 0            Retirement status: bit 31 running, bits 9:0 the running
                                 or last retired handle
read field 2, index 1 to 4       Counters: corrected entries, uncorrectable entries, AXI
                                 error responses, error fills sent
read field 2, index 5            Check-bit inversion mask, bits 6:0
write field 2, index 5           Sets the check-bit inversion mask (OK). The next entry
                                 write inverts these check bits and clears the mask.
write field 2, index 0 to 4      DENIED
other fields, indexes, ops       BAD_ADDRESS
===============================  ===========================================================

The end of a retirement writes the entry ``FREE`` and keeps its base and
length. A written length above 4096 is stored as written and acts as 4096.
Every access of an entry reads it first: a lookup for a miss, a ring read,
a field 1 write, a retire command and the end of a retirement. A single-bit
error found by any of them is corrected, written back and counted, and an
uncorrectable one is counted. A miss that finds an uncorrectable entry gets
an error fill. Counters are 32 bits, wrap, and clear on a core reset. The uncorrectable
counter counts every read that finds such an error, the AXI error counter every
beat with an error response, and the error-fill counter every line sent as an
error fill. The
check-bit inversion mask lets software plant a single error (one mask bit) or
a double error (two mask bits) in an entry to test this path. Only a ring
write of field 1 that is executed (OK) uses the mask and clears it. The
retirement's own writes and correction write-backs never use it. The staged
low word and the mask clear on a core reset.

7.4 L1.5 and slice registers (nodes 1 to 5)
-------------------------------------------

These nodes have only status registers (field 2), which read as follows. A
write to any field or index is DENIED. A read of another field, of an index
above 4, or a retire command is BAD_ADDRESS. Each fetch is counted once, by
its first lookup, so hits and misses add up to the fetches served; replays are
not counted. Counters may lag their events by up to three cycles.

=====  ==============================  =======================================
Index  L1.5 (node 1)                   Slice (nodes 2 to 5)
=====  ==============================  =======================================
0      bit 0: initialized              bit 0 initialized, bit 1 a retirement
                                       runs, bit 2 drained, bit 3 walk done
1      lookups                         fetches that hit
2      hits                            fetches that missed
3      misses                          fill-buffer lines allocated
4      lines installed                 error responses
=====  ==============================  =======================================

8. Handle retirement
====================

A handle is reused only after all four cores have acknowledged its drain and
the slices and the L1.5 have walked their tags and dropped its lines.

1. A ring retire command starts the retirement and sets the entry to
   ``RETIRING``. Only one retirement runs at a time. The program table drives
   ``retire_valid`` with the handle to the four slices until step 4.
2. Each slice raises ``drain_req_valid`` to its core. On ``drain_ack`` it
   reports drained, then walks both tag copies (128 sets, each read and written
   back with the handle's ways cleared). It reports done once the walk has
   written its last set and no fetch, fill-buffer line or install of the
   handle has been left in it for four cycles in a row.
3. Misses of the handle are served normally until all four slices have
   reported drained, and answered with error fills from then on. Once all four
   have reported drained and no merge-table entry or table lookup of the handle
   remains, the L1.5 walks its 256 sets. Program table fills of the handle are
   not installed in the L1.5 from two cycles after the retire command reaches
   the table, reads started before it included.
4. When the L1.5 and all slices report done, no request of the handle remains
   in the merge table or on the path from the slices to the program table, no
   L1.5 read or fill beat of the handle is in flight, and the slices have had
   time to handle the beats already delivered, the entry becomes ``FREE`` and
   the retirement ends. The entry can then be written again.

A core reset ends any retirement, since every entry is ``FREE`` after it.

8.1 Fills after the walk
------------------------

A fill of the retiring handle can reach a slice after the slice's walk has
passed the line's set and before the retirement ends, when a fill-buffer
line of the handle still waits after the core's acknowledge (for example a
fetch of a warp that was stopped). Installed, it would let a fetch hit the
old program's instructions after the handle is reused. Each slice therefore
compares a fill's handle with the retiring handle ahead of its tag write
enables, from the start of its walk until ``retire_free``. An install that
the comparison blocks writes its tag row with the victim way invalid,
because the way's data rows are written before its tag, and releases its
waiting fetches, which miss again and end with an error fill. Fills of the
handle before the walk starts are installed, because running warps still
need them before their core acknowledges the drain.

9. Resets
=========

Each reset acts on its own domain only. The outcome of each reset is listed
below.

========================  ====================================================================
Event                     Outcome
========================  ====================================================================
``rst_n`` low             The core logic is reset at the third rising edge of ``clk`` after
                          ``rst_n`` falls (the plan, section 2). Responses launched before
                          that edge can still come, with correct data, and none come after
                          it. Every fetch, miss, fill, AXI read and retirement in flight at
                          that edge is dropped.
                          ``fetch_req_ready``, ``axi_arvalid`` and ``axi_rready`` are low
                          while ``rst_n`` is low. The macros keep their contents.
``rst_n`` released        Slices clear both tag copies (128 rows), the L1.5 its 256 tag
                          rows, and the program table writes all 1,024 entries ``FREE``
                          with base 0, length 0 and their check bits. The retirement
                          status reads 0. Until a unit has finished, its fetch
                          ports stay not ready and its ring node answers IN_RESET.
                          Counters read 0.
``ring_rst_n`` low        Frames on the ring are lost. A command already handed to the core
                          domain completes there, but its response is not sent.
``ring_rst_n`` released   From the third rising edge of ``ring_clk`` after the release, words
                          on ``ring_in`` are accepted. A node whose abandoned handshake has
                          not yet been completed answers BUSY.
========================  ====================================================================

``fetch_req_ready``, ``axi_arvalid`` and ``axi_rready`` go low within one
core period (0.888 ns) of ``rst_n`` falling at its pin, as the constraints
bound these paths (the port budget note, section 8).

No port accepts a transfer while the logic behind it is in reset. A request
presented in the first cycle in which ``fetch_req_ready`` is high after a reset
is served normally.

Valid, ready, acknowledge, done and status outputs are known from the first
clock edge of a reset on. The payload of a valid/ready or valid-only channel
(handles, lines, offsets, addresses, IDs and data) is defined only while its
valid is high, and its registers carry no reset, so it can read unknown in a
four-state simulation until the channel's first transfer. This holds for the
ports of sections 4 to 7 and for the partition interfaces of section 10.
``scan_out`` is defined only while ``scan_en`` is high.

10. Partition interfaces
========================

10.1 Fetch slice to the top
---------------------------

Each slice has the fetch and drain ports of its own core (four fetch ports,
one drain port) and the signals below, all on ``clk``. ``rst_n`` of a
partition is already synchronized and acts synchronously.

=====================  =====  =====  =======================================================
Signal                 Dir    Width  Description
=====================  =====  =====  =======================================================
``miss_valid``         out    1      Line request toward the L1.5 (valid/ready)
``miss_ready``         in     1      Taken by the miss arbiter
``miss_handle``        out    10
``miss_line``          out    12
``fill_valid``         in     1      One fill beat, every slice sees every beat
``fill_handle``        in     10
``fill_line``          in     12
``fill_beat``          in     1      0: chunks 0 and 1; 1: chunks 2 and 3
``fill_error``         in     1      Error fill; on either beat it marks the whole line
``fill_data``          in     256
``retire_valid``       in     1      A retirement of ``retire_handle`` runs
``retire_handle``      in     10
``retire_free``        in     1      One-cycle pulse at the end of the retirement
``retire_drained``     out    1      The core has acknowledged (held up to and
                                     including the first cycle in which retire_valid
                                     is low)
``retire_done``        out    1      The walk has ended (held up to and including the
                                     first cycle in which retire_valid is low)
``reg_*``, init_done   \-     \-     Register interface, section 10.3
=====================  =====  =====  =======================================================

A slice takes a beat whose handle and line match a fill-buffer line that
waits for them, and ignores all others. Every fill, an error fill too, sends
both beats, because a fill-buffer line completes only when it has both. Beats arrive at most one a cycle with
no back-pressure. A miss request that has been presented stays until it is
taken, even if its line completes from another slice's fill meanwhile. From
``miss_valid`` and ``miss_ready`` both high to the first
beat of an L1.5 hit at the slice's fill port, at most 8 cycles pass without
contention. ``retire_valid`` falls in the cycle after the ``retire_free``
pulse.

10.2 Program table to the top
-----------------------------

The program table has the AXI4 ports of section 6 and the signals below, all
on ``clk``. Its ``axi_araddr`` carries only the line address (bits 43:6), and
the top drives the six low address bits as zero and ``axi_arlen``,
``axi_arsize`` and ``axi_arburst`` as the constants of section 6 at its own
ports.

======================  =====  =====  ======================================================
Signal                  Dir    Width  Description
======================  =====  =====  ======================================================
``pt_req_valid``        in     1      L1.5 miss (valid/ready)
``pt_req_ready``        out    1
``pt_req_handle``       in     10
``pt_req_line``         in     12
``pt_fill_valid``       out    1      One beat toward the broadcast (valid/ready)
``pt_fill_ready``       in     1
``pt_fill_handle``      out    10
``pt_fill_line``        out    12
``pt_fill_beat``        out    1
``pt_fill_error``       out    1
``pt_fill_install``     out    1      The L1.5 may install this line
``pt_fill_data``        out    256
``retire_valid``        out    1      To the slices, section 10.1
``retire_handle``       out    10
``retire_free``         out    1
``retire_drained``      in     4      One bit a slice
``retire_done``         in     4
``l15_walk_valid``      out    1      The L1.5 walks ``retire_handle`` (held until the
                                      cycle after ``retire_free``)
``l15_walk_done``       in     1      Held until ``l15_walk_valid`` falls
``retire_path_quiet``   in     1      No miss, L1.5 lookup, program table request, L1.5
                                      read or fill beat of ``retire_handle`` is in flight
                                      in the top or at a slice's miss port, as it was two
                                      cycles earlier
======================  =====  =====  ======================================================

The program table merges a miss into a merge-table entry of the same handle
and line only until that entry's first beat has been sent toward the
broadcast (a miss that reaches the table in the cycle the first beat is sent
still merges, since its slice allocated its line earlier). Error fills merge
only with error fills. A later miss of that line gets an entry and an AXI read
of its own,
so a slice that allocated its line after beat 0 passed still receives both
beats. Program table fills of an error fill have ``pt_fill_install`` low, as
do fills of a ``RETIRING`` handle. The program table sends beat 0 of a line
before its beat 1, as the fabric delivers them. The end of a retirement waits until
``retire_path_quiet`` has been high for 4 consecutive cycles, which covers the
slices' handling of beats already delivered.

10.3 Register interface
-----------------------

Each unit (program table, L1.5, slices) has a register interface toward its
ring node, in the core domain. The ring node presents a command as a one-cycle
pulse of ``reg_req_valid`` with ``reg_req_op``, ``reg_req_field``,
``reg_req_index`` and ``reg_req_wdata``. The unit answers exactly once, one or
more cycles later, with a one-cycle pulse of ``reg_rsp_valid`` and
``reg_rsp_status`` and ``reg_rsp_rdata``. The node presents no new command
before the answer. ``init_done`` is high once the unit's reset and
initialization have ended; while it is low, the node answers IN_RESET and
presents nothing.

10.4 L1.5
---------

The L1.5 takes the arbitrated slice misses, reads its tag row, compares, and
reads the two beat macros of the hit way in consecutive cycles. A miss goes to
the program table. A lookup that misses is compared with program table
installs in flight, and a match waits and looks up again. A program table fill
with ``pt_fill_install`` high writes the victim way's tag invalid with its first
beat and the new tag after its second, only if both beats have
``pt_fill_install`` high and ``pt_fill_error`` low (an error response can come
on the second beat alone). The victim way is reserved from the
first beat to the second and is not chosen by another fill meanwhile. When
every way of the set is reserved, the fill is broadcast without being
installed. Fills of the handle being walked are not installed either. A fill
whose line is already present in its set, or already being installed, takes
no second way, so a line is never held in two ways. L1.5
read data and program table fills share the broadcast, one beat a cycle, and
neither can wait forever. Each lookup, fill beat and walk step holds the L1.5
for two cycles, so a walk takes at least 512 cycles.

The L1.5 counters count every tag lookup, repeats after a wait included
(lookups), the lookups that hit (hits), the requests sent to the program table
(misses) and the installs completed (lines installed).

11. Test
========

The scan chains are listed below. Each lies in one clock domain, and none ends
on a synchronizer's first stage.

==========  ==============================  ==========
Chains      Level                           Domain
==========  ==============================  ==========
0, 1        slice 0                         ``clk``
2, 3        slice 1                         ``clk``
4, 5        slice 2                         ``clk``
6, 7        slice 3                         ``clk``
8, 9        program table                   ``clk``
10 to 12    top, core logic                 ``clk``
13          top, ring                       ``ring_clk``
==========  ==============================  ==========

Clock gates use the kit's integrated clock gate with its test enable on
``scan_en``. A clock gate stays open while its domain is in reset.
