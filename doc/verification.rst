================================
Whaleback-L1I verification plan
================================

1. Testbench
============

The top-level testbench ``whaleback_tb`` (``tb/whaleback_tb.sv``) holds one
instance of ``whaleback_l1i``, named ``dut``, with its default parameters. It
drives every port of the block and checks every output against expectations
that the reference model writes before the run. It is written from the
interface specification alone. It reaches nothing inside the DUT, uses no DPI
and writes no files. The same bench tests both partitions where they stand, so
the sign-off configurations of ``fetch_slice`` and ``program_table`` run it
with the rest of the RTL.

The bench contains the models listed below.

=======================  ======================================================================
Model                    Behaviour and checks
=======================  ======================================================================
Core ports (16)          Present fetches from per-port queues with random stalls and a random
                         free warp tag. A request is held stable until it is taken. A port
                         can be serial (one fetch outstanding) for latency checks.
Scoreboard               Records each fetch by port and warp tag. Every response must match
                         an outstanding fetch of its own port, and carries the expected
                         chunk, an error with all-zero data, or either of the two where the
                         model allows both. A fetch with no response after 5,000 cycles fails.
Drain acknowledge (4)    Stop the core's fetches of the retiring handle, wait until none of
                         them is open, then acknowledge after a random delay with a pulse or
                         a held level. A manual mode acknowledges on command, and a forced
                         acknowledge leaves the core's fetches open.
AXI4 slave               Holds the memory image. Accepts reads with random ``arready``
                         stalls, returns beats after a random latency, reorders bursts and
                         interleaves beats of different IDs, inserts gaps, gives SLVERR or
                         DECERR on chosen beats, and can hold all read data. It is reset
                         with ``rst_n``, as the interface specification requires of the
                         fabric.
Ring host                Sends command frames back to back at the full ring rate and parses
                         every frame on ``ring_out``. Each response must echo its command's
                         node, op, field, index and tag, carry an allowed status, and hold
                         the expected data. Frames that no node takes must come out
                         unchanged and in order. A command answered BUSY is sent again when
                         the vectors ask for it.
Sequencer                Runs the vector records of the run: streams, timed fetches, ring
                         commands and polls, AXI modes, resets, drain control and counts.
Watchdog                 Ends the run with BENCH FAIL after 80,000 core cycles.
=======================  ======================================================================

1.1 Clocks and resets
---------------------

``clk`` takes its period from ``+period_ns`` (0.888 ns when absent) and
``ring_clk`` runs at 5.0 ns, 1.3 ns out of phase with ``clk`` so that their
edges rarely meet. Both resets are low for the first 100 core cycles. The ring
reset is released first and the core reset 10 cycles later. Output checks
start at cycle 16, once the reset has acted, because gate simulation starts
from random or all-ones state.

Resets inside a run are asserted between clock edges. A core reset drops the
bench's open fetches after the first edge at which ``rst_n`` is low, and the
fabric model drops its reads. A ring reset drops the host's queued and open
commands and flips the epoch bit of the ring tags, so that a late response
from before the reset is caught as unexpected.

1.2 Checks in every run
-----------------------

The checks below run in every cycle of every run.

=====================================================  ===========================================
Check                                                  Source
=====================================================  ===========================================
No control output is unknown once the reset has acted  Four-state reset behaviour
``fetch_req_ready``, ``axi_arvalid``, ``axi_rready``   Interface specification, sections 6 and 9
low at every edge while ``rst_n`` is low
``axi_arvalid`` low 10 ps after ``rst_n`` falls        Interface specification, section 6 (DR-15)
No request taken and no response after the first edge  Interface specification, section 9
while ``rst_n`` is low
One response per fetch, only for outstanding fetches   Interface specification, section 4.2
Error responses carry all-zero data                    Interface specification, section 4.1
AR: ``arlen`` 1, ``arsize`` 5, ``arburst`` INCR,       Interface specification, section 6
aligned line address inside the programs, ID not
outstanding, held stable until ``arready``
``drain_req_valid`` only during a retirement, with     Interface specification, section 5
the retiring handle held stable, low in the cycle
after ``drain_ack`` is seen
Ring frames are two consecutive words, and every       Interface specification, section 7
response answers an open command
=====================================================  ===========================================

2. Reference model and vectors
==============================

``model/whaleback_model.py`` is a transaction-level model of the block in
plain Python. It holds the program table entries with their state and check
bits, the staged low word, the check-bit inversion mask, the running and the
last retired handle, and the program table counters. It gives the status and
data of every ring command to an idle node, the outcome of a fetch (the chunk,
or an error and its reason), and the effect of a core reset. Its tag arrays
follow installs in program order, so the generator can confirm that the lines
of an all-hit phase stay resident. The
interface specification fixes seven check bits per entry but not their code.
The model uses an extended Hamming code over the 53 data bits, which its
self-test (``python3 model/whaleback_model.py``) checks for single-bit
correction and double-bit detection.

``model/make_vectors.py`` builds each run by driving the model and writes two
files into ``tb/vectors/``: ``RUN.hex`` with the records that the sequencer
runs, and ``RUN_mem.hex`` with the memory image (line address, error beats,
response code and 64 bytes). Both files are generated and say so in their
first line. They are rebuilt with ``python3 model/make_vectors.py`` and read
by the bench with ``$readmemh``. The memory image is derived from the physical
chunk address, so programs at different bases hold different data. Most
programs share one low base word just below a 2^32 boundary, so that their
table entries can be written at the full ring rate behind one staged low word
and their lines from 0x40 on carry into address bit 38.

A record is 256 bits: an op code and six fields. The op codes are listed
below.

=====  ===============  ============================================================
Code   Record           Action
=====  ===============  ============================================================
0x01   item             A fetch: handle, offset, expected kind and chunk
0x02   stream           Queue items on a port, repeated, with stall and flags
0x03   fetch at         Queue one item at a cycle after a mark or after a line's AR
0x04   wait idle        Wait until every fetch has answered
0x05   wait             Wait a number of core cycles
0x06   ring             Queue a command or a pass-through frame with its check
0x07   ring wait        Wait until every ring command has answered
0x08   poll             Repeat a read until its data matches
0x09   AXI mode         Reorder, interleave, hold, latency range, gaps, stalls
0x0A   AXI wait         Wait until a number of reads is open
0x0B   AXI mark         Clear the AR counts
0x0C   AXI expect       Compare the AR count of a line, or of all lines, with a range
0x0D   core reset       Assert or release ``rst_n``
0x0E   ring reset       Assert or release ``ring_rst_n``
0x0F   drain mode       Automatic or manual acknowledges, delay range, pulse or level
0x10   drain ack        Acknowledge on the chosen cores, optionally with fetches open
0x11   drain wait       Wait for the drain requests of a handle
0x12   measure          Count responses over a window and print the rate
0x13   phase            Name the phase for messages
0x14   end              Wait for all fetches and commands, then print the verdict
0x15   wait ready       Wait until every port is ready after a reset
0x16   mark             Note the cycle for timed fetches
0x17   retire arm       Allow drain requests for a handle, or check that they ended
=====  ===============  ============================================================

2.1 Outcomes that depend on timing
----------------------------------

Where the specification allows more than one outcome, the model gives the set
and the bench accepts any member of it.

* A fetch item is DATA, ERROR or EITHER. EITHER is used for a fetch of a
  retiring handle that is still open after its core's acknowledge.
* A ring command carries the set of allowed statuses. BUSY is allowed
  wherever a command can reach a node that is still running the previous one.
  During a core reset and its initialization any command may also be answered
  IN_RESET, except those sent at least 40 cycles after the assertion, which
  must be.
* Ring data is compared exactly under a mask, as one of two values, as a
  range of increase over a value read earlier (counters), or as one of two
  values chosen by the status of an earlier command.
* AR counts per line are ranges, because a miss that reaches the program
  table after its line's first beat gets a read of its own, and an error fill
  is never installed.

The model predicts counters only where timing cannot change them: hits and
misses over an all-hit phase or a serial sequence, fill-buffer lines allocated
when each line is missed once per slice, error responses, and the corrected
and uncorrectable entry counts. The others are given as ranges.

3. Runs
=======

Every run opens with the reset, waits for every node to answer OK, writes
handle 1023 and fetches it at offset 0x3E00. From all-ones memories this
fetch would hit four stale ways if the tags were not cleared (DR-6). The runs
are listed below, with the design-review findings that each covers.

==============================  ============================================================  ==============
Run                             Content                                                       Findings
==============================  ============================================================  ==============
``+test=workload``              16 ports fetch lines already cached, ports alternating        Held claim
                                banks, no stalls, 1,024-cycle window. Prints
                                ``FIGURE slice_fetch_gbps``. Serial hits within 5 cycles.
                                Hit and miss counters over the window.
``+test=miss``                  L1.5 miss then hit; four ports and two warps of one port      DR-1, DR-3,
                                merged on both banks while the port streams hits; four        DR-20, DR-21
                                slices on one line; a second slice's miss swept over 14
                                cycles around the first beat; 96 lines with reordered and
                                interleaved data; slice and L1.5 set conflicts; five
                                lines of one L1.5 set filled with interleaved beats; a
                                line used before every miss of its full set never
                                evicted (tree pseudo-LRU); one line in each of the 128
                                slice sets, all chunks read back as hits.
``+test=install_race``          A line's other chunks fetched at each cycle across its        DR-2
                                fabric fill (20 offsets) and across an L1.5 fill (24
                                offsets). One AR and one fill-buffer line per line, all
                                later fetches hit.
``+test=errors``                FREE handle, beyond the length, lengths 0, 4,096 and above,   DR-4, DR-13
                                error responses on beat 0, beat 1 and both with merged
                                waiters on both banks, the same lines again, entry
                                read-back of seven bit patterns. Errors planted with the
                                check-bit inversion mask: a single error corrected once
                                by a ring read and once by a miss, a double error giving
                                ECC_ERROR and an error fill until the entry is rewritten,
                                and a single error corrected by the retire command.
``+test=retire``                Warps of H run and miss beyond the L1.5 during the            DR-4, DR-5,
                                retirement while fills of K land in H's sets. H then gives    DR-19, DR-22
                                errors and K still hits. H is reused with a new program.
                                A stopped warp's read returns after the walk.
``+test=retire_busy``           Two retire starts back to back (OK, BUSY), a third during     DR-9
                                the walk (BUSY), writes to RETIRING and VALID entries and
                                retires of FREE handles (DENIED). Each handle ends FREE.
``+test=core_reset``            ``rst_n`` alone with 12 reads held at the fabric, hit         DR-6, DR-7,
                                streams and ring traffic. A request held on every port is     DR-16
                                taken at the first ready edge. Counters, the inversion
                                mask and the staged low word read 0 after it. A second
                                reset during a walk, then reuse of the handle.
``+test=ring_reset``            ``ring_rst_n`` alone with ring commands and fetches in        DR-14
                                flight; the first command is driven for the third rising
                                edge after the release. A reset on an idle ring.
``+test=ring``                  Reads, pass-through frames (nodes 6 and 7, response and       DR-14
                                undefined kinds) at the full rate; BAD_ADDRESS and DENIED
                                on every node; the inversion mask read back; a BUSY write
                                proven not executed; 12 entry writes at the full rate with
                                read-back; writes to VALID entries DENIED.
``+test=mixed +seed=1``, ``2``  Random fetches on all ports with stalls, FREE handles,        DR-5
                                lengths and an error line, a retirement of one handle
                                with auto acknowledges, and reuse of the handle.
==============================  ============================================================  ==============

The workload fails when a slice averages fewer than 1.998 responses a cycle
over the window, which is 36.0 GB/s at the 0.888 ns period. The rate is printed
from the responses counted and ``+period_ns``.

3.1 Decisions taken where the specification is open
---------------------------------------------------

* The handle bits of the retirement status register are not checked after a
  core reset until the next retirement ends.
* A FREE entry's base and length after the reset are not checked, only its
  state.
* The inversion mask is planted only through ring writes of an entry. The
  specification does not say whether the retire command's write of
  ``RETIRING``, the write of ``FREE`` or a correction write-back also take
  the mask.
* A command that reaches a node within a few ring cycles of a core reset may
  be answered after the release. Only commands sent 40 cycles after the
  assertion must be answered IN_RESET.
* A fetch of a retiring handle that misses after all four cores have
  acknowledged is expected to get an error fill. The bench issues it six
  cycles after the acknowledges, long after the slices report drained.
* The error-fill and AXI error counters are checked as ranges, because the
  number of reads of an error line depends on when its fetches miss again.

4. Results
==========

The results below are for the RTL as it stands in the working tree, built
with Verilator 5.046 as the sign-off command builds it (``--x-initial
unique``), one thread, at 0.888 ns. The eleven runs take about 3 s together
after a build of about 2 minutes. They pass as well from random register
state (seeds 2 to 5) and in the four-state simulator.

==========================  ===========  ======  ===============================================
Run                         Core cycles  Result  Figures
==========================  ===========  ======  ===============================================
``+test=workload``          3,344        pass    36.04 GB/s per slice, longest hit 5 cycles
``+test=miss``              8,901        pass    280 AXI reads
``+test=install_race``      3,879        pass
``+test=errors``            7,995        pass
``+test=retire``            6,026        pass    322 fetches stopped at the drain
``+test=retire_busy``       5,860        pass
``+test=core_reset``        6,158        pass    12 reads open at the reset, first requests
                                                 taken 134 cycles after the release
``+test=ring_reset``        2,223        pass    3 commands lost at the reset
``+test=ring``              6,751        pass    173 BUSY answers
``+test=mixed +seed=1``     4,680        pass
``+test=mixed +seed=2``     4,754        pass
==========================  ===========  ======  ===============================================

The mutant check of the sign-off command gave the counts below on this RTL
(default draw, all runs as listed in section 3).

===================  ===============  ===============  ====================
Level                All modules      Control logic    Bars
===================  ===============  ===============  ====================
``program_table``    27 of 30         16 of 20         26 of 30, 14 of 20
``fetch_slice``      27 of 30         15 of 20         26 of 30, 14 of 20
``whaleback_l1i``    24 of 30         17 of 20         26 of 30, 14 of 20
===================  ===============  ===============  ====================

The slice's count of 27 includes a mutant that stops bank 0 hits from
updating the replacement state. It survived the last full check, and a
replay of that mutant fails the ``miss`` run now that the replacement case
touches its line through each bank.

The survivors at the top are a high bit of an L1.5 counter, the merge table's
allocation pointer, the slice's fill-line free flag, the L1.5 victim pointer
and install table, and one replacement bit of one slice set. The first cannot
be reached in a short run. The next four change only which way or ID is used,
or how long a miss waits, none of which the interface specification fixes.
The last needs a replacement check in every set of every slice, which costs
several thousand cycles in each run that repeats it. The slice's survivors
are of the same two kinds, plus a data macro address bit of way 3.

The bench was seen to fail as it should on a block whose partitions are empty
(no ring response, BENCH FAIL), on a changed expected chunk (BENCH FAIL with
port, warp, handle, offset and both chunks), on reads held for ever (no
response after 5,000 cycles) and on a run that never ends (watchdog).

5. Not covered
==============

The cases below are not covered at the top level.

* An ECC write-back that races the write of ``FREE`` at the end of a
  retirement (DR-4). The mask reaches an entry only through a ring write of a
  ``FREE`` entry, and the retire command reads the entry and corrects the
  error long before the end. Errors in data bits are not planted either,
  because the mask inverts check bits only.
* All 16 AXI IDs outstanding at a core reset (DR-7). Each slice has three
  fill-buffer lines and each line has at most one read open, so at most twelve
  reads can be open. The ``core_reset`` run holds twelve.
* The stale fill after the walk (DR-8), the erratum of section 8.1 of the
  interface specification. The acknowledge models wait until the core's
  fetches of the handle have answered, and the one stopped warp of the
  ``retire`` run is followed by reuse with the same program image. The
  ECO's bench case, which reuses the handle with another image, lands with
  the ECO.
* The L1.5 hit bound of 8 cycles, which is measured at the slice's internal
  miss and fill ports.
* A line installed in two ways. It is seen only through the fill-buffer
  allocation count and later hits.
* Scan shift, which has its own simulation.
