================================
Whaleback-L1I verification plan
================================

1. Testbench
============

The top-level testbench ``whaleback_tb`` (``tb/whaleback_tb.sv``) holds one
instance of ``whaleback_l1i``, named ``dut``, with its default parameters,
and a second ``fetch_slice``, named ``u_alone``, that is clocked only in the
starvation load of section 3.2. It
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
                         DECERR on chosen beats, and can hold all read data. It can also
                         park bursts after their first beat and send their second beats
                         only when the vectors release them. It is reset with ``rst_n``,
                         as the interface specification requires of the fabric.
Ring host                Sends command frames back to back at the full ring rate and parses
                         every frame on ``ring_out``. Each response must echo its command's
                         node, op, field, index and tag, carry an allowed status, and hold
                         the expected data. Frames that no node takes must come out
                         unchanged and in order. A command answered BUSY is sent again when
                         the vectors ask for it.
Sequencer                Runs the vector records of the run: streams, timed fetches, ring
                         commands and polls, AXI modes, resets, drain control and counts.
Slice alone              Drives ``u_alone``'s four fetch ports and its other ports, and answers
                         every miss with an error fill; checks the age of its open fetches.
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
A command open when ``rst_n`` falls is answered        Interface specification, sections 7.2 and 9
IN_RESET or with its unit's own status and data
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
0x04   wait idle        Wait until the fetches of every port, or of chosen ports, answer
0x05   wait             Wait a number of core cycles
0x06   ring             Queue a command or a pass-through frame with its check
0x07   ring wait        Wait until every ring command has answered
0x08   poll             Repeat a read until its data matches
0x09   AXI mode         Reorder, interleave, hold, park or release, latency, gaps, stalls
0x0A   AXI wait         Wait until a number of reads is open, or parked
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
0x18   share            Count each port's responses over a window against a minimum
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
fetch would hit four stale ways if the tags were not cleared (DR-6). A second
fetch of handle 1023 at 0x3FFF follows once the first line has been
installed, because registers that start as all ones name exactly that handle
and line. The runs are listed below, with the design-review findings that
each covers.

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
                                evicted; one line in each of the 128 slice sets, all
                                chunks read back as hits. Then the cases of section 3.1.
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
                                and a single error corrected by the retire command. Then
                                the starvation load and the bank load of section 3.2.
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
                                reset during a walk, then reuse of the handle. Then the
                                reset sweep of section 3.2.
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
``+test=error_retry``           In every slice, two reads held by the fabric and a fetch      DR-13
                                beyond the length fill the three fill-buffer lines, and a
                                miss on the other bank waits for a line. The error fill
                                frees a line in the cycle in which its waiter is ready,
                                so both are offered for replay together. The waiter must
                                get the error and the waiting miss its own chunk. Four
                                rounds sweep the waiting miss over four cycles. Carried
                                at the start of ``erratum``, not a run of its own.
``+test=erratum``               The ``error_retry`` rounds, warps of a handle missing while   DR-8, DR-13,
                                it retires, and the stale fill of DR-8: a read of a handle    DR-19
                                held open while its walk passes the line's set, then reuse
                                with another program, whose first fetch must return the new
                                chunk.
==============================  ============================================================  ==============

The workload fails when a slice averages fewer than 1.998 responses a cycle
over the window, which is 36.0 GB/s at the 0.888 ns period. The rate is printed
from the responses counted and ``+period_ns``.

In the mixed run, the reads of the retired entry and of the retirement status
are answered before the entry is written for reuse. A read answered BUSY is
sent again behind the commands already queued, so without this wait it could
read the rewritten entry.

Each round of the ``error_retry`` run opens with a single miss on bank 0 in
every slice. The miss queue offers replays round-robin from above the last
replayed entry, and this miss makes that entry the lowest one, so the error
waiter and the waiting miss both stand above it. Each round also gives
exactly five fill-buffer allocations and one error response in every slice,
which the run checks through the slice counters.

The sign-off bench takes at most twelve runs, and every level runs the same
twelve: the eleven runs of the table from ``workload`` to ``mixed`` (with
two seeds) and ``erratum``. The ``erratum`` run has three parts:

* The rounds of ``error_retry``, straight after the opening. The first 301
  records of ``erratum`` are those of ``error_retry`` without its end record,
  so the slices meet the rounds in the same state as in a run of their own.
* Warps of a handle keep missing while it retires, so fills of the handle
  arrive between ``retire_valid`` and each slice's walk and must install.
* The stale fill of DR-8. Slice 0 holds a read of a handle open while the
  handle retires and its walk passes the line's set, and the handle is then
  reused with another program, whose first fetch must miss and return the
  new program's chunk.

The erratum's handles and lines are apart from those of the rounds.

3.1 Arbitration, full fill buffers and replacement
--------------------------------------------------

The last five phases of the ``miss`` run test the rules below. Each is checked
through data, AR counts and counters at the ports, not through the way a line
occupies.

=====================  ========================================================================
Phase                  Content and checks
=====================  ========================================================================
One bank               All four ports of every slice stream hits on one bank, first bank 0
                       and then bank 1. Round-robin must give each port at least 60 of the
                       256 responses that the bank returns in a 256-cycle window.
Fill buffer full       In every slice, two reads held by the fabric and one L1.5 hit occupy
                       the three fill-buffer lines, and a fourth miss waits. The fourth miss
                       must be answered within 300 cycles while both reads are still held,
                       because the L1.5 hit frees a line. The L1.5 hit takes the first,
                       second and third place in turn, and the fourth miss is swept over 8
                       cycles (24 rounds). Each held line gets one AR, each L1.5 hit none.
L1.5 full set          Four lines fill an L1.5 set. Five more lines of the set miss in four
                       slices, and every second beat is parked until all five first beats
                       have arrived. Exactly four installs are counted, since a fill that
                       finds every way reserved is only broadcast. The five lines read back
                       at once through other slices give exactly one AR.
L1.5 held installs     Three installs into a full set are parked between their beats while
                       a fourth line of the set is installed. The next line must take the
                       fourth line's way, the only one not reserved. Five installs are
                       counted, the three parked lines and the last one read back as L1.5
                       hits with no AR and correct data, and the fourth line gives one AR.
                       The set is refilled with five lines before each of four repeats.
Slice replacement      In every set of every slice, two new lines are fetched and then
                       seven rounds of two fetches of cached lines and one new line. Once
                       every set is done, all chunks of the three lines that each set
                       still holds for certain are read again, so that macro rows that
                       alias show another line's data. Every fetch of a cached line must
                       hit, and the counters of each slice must show exactly 3,328 hits
                       and 1,152 misses.
=====================  ========================================================================

The interface specification fixes tree pseudo-LRU in the slices but not its
state after reset or whether empty ways are filled first. The bench relies
only on a property that holds in every such case: neither of the two lines
used last in a set is the victim of the next miss. Each round fetches two of
the three lines that are cached for certain, so they must hit. The generator
checks that with its order of rounds a tree bit stuck at 0 or 1 evicts one of
those lines, from each of the eight tree states, whether or not empty ways
are filled first. The specification fixes no L1.5 victim order, so the L1.5
phases check only what it states: a reserved way is never chosen, a fill that
finds a way free is installed, and a fill that finds none is not.

3.2 Starvation and core resets under ring commands
--------------------------------------------------

Three phases bound how long a request can wait and what a command answers
when a core reset meets it.

=====================  ========================================================================
Phase                  Content and checks
=====================  ========================================================================
Starvation load        At the end of ``errors``. Four programs of four lines are written, and
                       for 12,000 cycles all 16 ports fetch whenever ready allows, each a
                       random line from 4 to 900 of one of the four handles, beyond every
                       length. No fetch may stay open longer than 3,000 cycles while the
                       load runs, every fetch must end with ``fetch_rsp_error`` within
                       8,000 cycles after it, and no AXI read may be issued. At the same
                       time a second slice of the bench (``u_alone``) takes a new line at
                       every request on its four ports, with ``miss_ready`` high, and its
                       responder answers every miss with an error fill (error on beat 0,
                       beat 1 or both, the beats in consecutive cycles, the first 0 or 1
                       cycles after the handshake). It holds the fills of its first two
                       misses until the load ends, so the load runs on one fill-buffer
                       line. No fetch of ``u_alone`` may stay open longer than 1,500 cycles.
Bank load              After the starvation load. A program of 4,096 lines is written, and
                       three loads of 12,000 cycles follow, one for each fabric setting:
                       every read taken at once and answered in order with both beats back
                       to back, after 10 cycles, after 17 cycles, or after a random 3 to 40
                       cycles. In each load one port (1, 6, then 11) reads 512 lines of
                       its own of that program in sequence, all on one bank (bank 0, then
                       bank 1 twice), and the other 15 ports fetch as in the starvation
                       load. No fetch of any port may stay open longer than 3,000 cycles
                       while a load runs, every fetch must be answered within 8,000 cycles
                       after it, and at least 40 reads must reach the fabric in each load.
Reset sweep            At the end of ``core_reset``. In each of 111 trials one command goes
                       to every node, the farthest first: to node 0 a write of field 2,
                       index 1 to 4 (DENIED), to nodes 1 to 5 by turns a read of field 2,
                       index 0 (OK, data 1) or a write of field 2 (DENIED). ``rst_n`` falls
                       0 to 110 cycles after the first header, stays low for 3 to 6 cycles
                       and is released. Each answer must be IN_RESET or the unit's own,
                       so every node meets the reset at every offset from its header to
                       well past its answer.
=====================  ========================================================================

The sign-off bench may not set a parameter of the design, so ``u_alone``
has the slice's three fill-buffer lines. ``make starve-fill1`` runs the
``errors`` run on a copy of the bench in which ``u_alone`` has one
fill-buffer line and no fill is held (section 5.4).

3.3 Decisions taken where the specification is open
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

The results below are from the sign-off bench of the top in run 90
(release 1.3, commit ``4fd3acd``), built with Verilator 5.046 as the
sign-off command builds it (``--x-initial unique``), one thread, at
0.888 ns. Every run also passes on the synthesized and on the routed
netlists from three random starts and from all ones (sign-off's gate-level
check, at every level).

==========================  ===========  ======  ===============================================
Run                         Core cycles  Result  Figures
==========================  ===========  ======  ===============================================
``+test=workload``          3,383        pass    36.04 GB/s per slice, longest hit 5 cycles
``+test=miss``              37,021       pass
``+test=install_race``      3,912        pass
``+test=errors``            58,634       pass    starvation load: longest open fetch 819
                                                 cycles at the top, 270 in ``u_alone``; bank
                                                 load: 653, 811 and 867 cycles at the three
                                                 fabric settings
``+test=retire``            5,832        pass
``+test=retire_busy``       5,980        pass
``+test=core_reset``        65,658       pass    12 reads open at the reset, first requests
                                                 taken 134 cycles after the release, then
                                                 the reset sweep
``+test=ring_reset``        2,262        pass
``+test=ring``              6,825        pass
``+test=mixed +seed=1``     4,882        pass
``+test=mixed +seed=2``     4,742        pass
``+test=erratum``           5,531        pass    ``error_retry`` rounds, then the stale fill
==========================  ===========  ======  ===============================================

The ``core_reset`` run ends 14,342 cycles short of the bench's 80,000-cycle
watchdog, and ``errors`` 21,366 short of it. The longest run took 6.7 s.

On the RTL of release 1.2 (commit ``9c719f2``) the ``errors`` run fails in
the bank load's second setting: fetches of ports 4, 5 and 7, in the reading
port's slice, stay open past the 3,000-cycle bound and are answered only
11,057 to 11,211 cycles after they were taken, near the end of the load,
while the first setting passes at 1,191 cycles (a run of the simulator on a
copy of that RTL with these vectors). Sign-off's fault case
``tests/cases/credit_turn_every_cycle.patch`` puts that RTL's credit turn
back and must fail the ``errors`` run, as it did in run 90.

4.1 Coverage
------------

Sign-off's coverage check runs the same benches with line and branch
coverage of the RTL. The figures below come from the whole sign-off of each
level in run 90, and CI runs the same check. No place in the RTL switches
coverage off.

===================  ===============  ===============  ==========================================
Level                Lines            Branches         Not covered
===================  ===============  ===============  ==========================================
``fetch_slice``      596 of 598       213 of 215       ``fs_retire.sv`` lines 75 and 76: a fetch
                     (99.7%)          (99.1%)          of the handle still in the slice during
                                                       the quiet count of a retirement; a second
                                                       bank that follows a first bank which could
                                                       not allocate (``fs_miss_resolve.sv`` 157)
``program_table``    530 of 538       221 of 227       a command before the table's
                     (98.5%)          (97.4%)          initialization ends (``pt_registers.sv``
                                                       196), the request queue's second entry
                                                       (``pt_request_queue.sv`` 80 to 83), two
                                                       branches of ``pt_retire.sv`` (109, 126)
``whaleback_l1i``    1,773 of 1,796   719 of 737       the partitions' places above, and in the
                     (98.7%)          (97.6%)          top every retry at the L1.5's request
                                                       register: the miss arbiter's retry slot
                                                       (``wb_miss_arbiter.sv`` 156 to 171) and the
                                                       turns among retrying slices
                                                       (``wb_l15_pipeline.sv`` 562, 577, 589), and
                                                       a ring node branch (``wb_ring_node_ring.sv``
                                                       102)
===================  ===============  ===============  ==========================================

4.2 Mutants
-----------

The mutant check of the sign-off command gave the counts below with its
default draw, in the whole sign-offs of run 90 (release 1.3). The draw
comes from each expression's text. With release 1.3's change to the miss
queue's credit turn, every level has the same counts and the same
survivors, by number and site, as in release 1.2.

===================  ===============  ===============  ====================
Level                All modules      Control logic    Bars
===================  ===============  ===============  ====================
``whaleback_l1i``    28 of 30         18 of 20         26 of 30, 14 of 20
``fetch_slice``      29 of 30         18 of 20         26 of 30, 14 of 20
``program_table``    27 of 30         17 of 20         26 of 30, 14 of 20
===================  ===============  ===============  ====================

The survivors are listed below with the reason why no run at the ports
catches them. The number is the mutant's number in the check's report,
and C marks the control draw.

=================  =====  ==============================================  ===========================================
Level              Num.   Change                                          Reason
=================  =====  ==============================================  ===========================================
``whaleback_l1i``  0      Bit 25 of the L1.5 miss counter stuck at 0      It needs 2^25 misses, and the counters
                                                                          cannot be written.
\                  20     Slice 0 reports the end of its walk without     The report is early by three cycles at
                          waiting for four quiet cycles                   most, and it matters only as the last
                                                                          condition of the retirement's end. The
                                                                          L1.5 walk, at least 512 cycles from the
                                                                          time every slice has reported drained,
                                                                          always ends later.
\                  C99    A lookup that hits the L1.5 also counts as      It acts only on a hit while the request
                          a retry for the request register toward the     register toward the program table is
                          program table                                   busy. The table drops its ready only while
                                                                          it initializes, when the L1.5 is empty,
                                                                          when its merge table has no credit, which
                                                                          needs all 16 reads open, or when its port
                                                                          is blocked for three cycles in a row. A
                                                                          scratch probe found no cycle with the
                                                                          register valid and not ready in any run,
                                                                          at least 4 credits left in every run, and
                                                                          no lookup that ended in a retry.
\                  C101   Wrong free flag of the L1.5 install table       No reason is known. It needs 13 installs
                          while its entries 0 to 11 are in use            in flight, which up to 16 open reads allow,
                                                                          and no run was seen to hold them.
``fetch_slice``    3      Bit 6 of the retry arbiter's mask stuck at 1    It changes only the order in which waiting
                          in the miss queue                               retries replay. A retry that is picked
                                                                          takes the line that was free when it was
                                                                          picked, so it leaves the retry state and
                                                                          is not picked again ahead of the others.
\                  C91    The walk's end reported without the quiet       As mutant 20 of the top.
                          cycles (condition inverted)
\                  C110   The fill buffer's miss request kept through     Only a miss waiting at the miss port in
                          a core reset                                    the cycle of the reset is sent again. Its
                                                                          handle is FREE after the reset, so it ends
                                                                          as an error fill that no fetch waits for,
                                                                          seen only by a counter that the
                                                                          ``core_reset`` run checks as a range.
``program_table``  5      A merge-table entry is freed after its first    An entry takes no merge once its first
                          beat instead of its second                      beat is sent, so only the retirement's
                                                                          view of the table changes, and the
                                                                          retirement also waits for every slice,
                                                                          whose fill-buffer lines hold the read.
\                  14     A refused retire command writes the corrected   It needs a retire command answered BUSY or
                          entry back with state bit 0 set                 DENIED on an entry with a single-bit
                                                                          error, the case of section 6.
\                  28     The registers' read data cleared when a         The read data is written again when the
                          command arrives                                 answer is made, one cycle or more later.
\                  C100   The merge table never reports an entry of       The L1.5 walk may then start with a read
                          the retiring handle                             of the handle open, but the retirement
                                                                          still waits for every slice, which reports
                                                                          done only when none of its fill-buffer
                                                                          lines waits for the handle. Fills of a
                                                                          ``RETIRING`` handle are never installed
                                                                          in the L1.5.
\                  C103   An entry's correction counted although it       It needs a second read of an entry with a
                          was forwarded from a write in flight            planted error close enough to the first
                                                                          read's write-back to be forwarded.
\                  C104   The table macros enabled in every cycle         It adds macro reads that no output uses.
=================  =====  ==============================================  ===========================================

The bench was seen to fail as it should on a block whose partitions are empty
(no ring response, BENCH FAIL), on a changed expected chunk (BENCH FAIL with
port, warp, handle, offset and both chunks), on reads held for ever (no
response after 5,000 cycles) and on a run that never ends (watchdog).

5. Gate-level checks
====================

Two simulations run on the routed netlists of every level, in the four-state
simulator with the kit's cell models and no delays (``make scan-shift`` and
``make reset-x``, benches in ``tb/gate``). The kit has models of its RVT cells
only, so the LVT and SLVT cells are given the same models at run time.

5.1 Scan shift
--------------

Each chain is traced from its scan output back to its scan input through the
netlists, partition instances included, and its length and inversion are
counted from the netlist on every run. The bench holds ``scan_en`` high with
the resets released, shifts a walking one and then a pseudo-random pattern
into every chain, and checks that each pattern leaves the chain after exactly
the counted number of edges, with the counted polarity and no unknown bit.
The chains found in the netlists of run 90 are listed below. Each spare
register (the plan, section 15) is one stage of a chain. A chain inverts
where its length is odd.

=====================  ================================  ======================  =============
Level                  Chains                            Lengths                 Inverting
=====================  ================================  ======================  =============
``fetch_slice``        0, 1                              2,071, 2,068            0
``program_table``      0, 1                              1,500, 1,499            1
``whaleback_l1i``      0 to 7, two through each slice    as the slice's          as the slice's
``whaleback_l1i``      8, 9, through the program table   as the table's          as the table's
``whaleback_l1i``      10, 11, 12 on ``clk``             1,291, 1,293, 1,290     10, 11
``whaleback_l1i``      13 on ``ring_clk``                1,168                   none
=====================  ================================  ======================  =============

Every chain passed at every level. The check was seen to fail on three
planted faults (``make scan-shift-fault``): a slice flop taken out of chain 1
(the chain came out one edge short, with the other polarity), a flop of
chain 0 whose scan enable was tied low, and the same in the top's ring chain.
Each time only the faulty chain failed. The simulation has no delays, so it
shows the order of the chains and not their hold timing, which the shift
mode's sign-off covers.

5.2 Four-state reset
--------------------

The bench starts every register and memory of a netlist at X, holds both
resets for 200 cycles with the clocks running and ``scan_en`` low, releases
the ring reset and then the core reset, and keeps the inputs idle for about
1,000 cycles. Every valid, ready, acknowledge, done and status output must
be known from the first clock edge of a reset on, and the idle ones must be
low. A payload output may be unknown only while its valid is low, as section
9 of the interface specification states.

The top, the slice and the program table pass. The first run on the program
table failed on ``pt_fill_handle`` and ``pt_fill_line``, which read unknown
until the first fill beat. Their registers hold a payload and carry no reset,
as the fill data does, and the specification did not yet say that a payload
is undefined while its valid is low. That sentence was added to the
specification, and the bench now holds these outputs to it. The check was
seen to fail on a top netlist whose ``ring_out_valid`` register was fed from
its own output (``make reset-x-fault``).

5.3 L1.5 hit bound
------------------

The L1.5 hit bound of 8 cycles applies at the slice's miss and fill ports,
inside the design, where the sign-off bench may not look. A probe of its own
(``tb/probes/l15_hit_probe.sv``) is bound into the RTL bench by
``make l15-bound`` and reads those ports in the ``miss`` and
``install_race`` runs. It times each miss that has no other miss, fill
beat, AXI read, ring or register traffic, program table request,
retirement or walk beside it, from its handshake at the miss port to the
first beat of its line at the same slice's fill port, prints the longest as
``FIGURE l15_hit_cycles`` and fails above the bound or when nothing was
timed. Both runs give 7 cycles (13 and 24 misses timed). The check was seen
to fail with a bound of 3 (``make l15-bound-fault``). The other nine runs
hold no such uncontended hit.

5.4 Starvation at one fill-buffer line
--------------------------------------

``make starve-fill1`` runs the ``errors`` run in the simulator on a copy of
the bench in which the second slice ``u_alone`` has one fill-buffer line
(``FILL_LINES`` 1, an allowed value) and its responder holds no fill, so
every miss competes for that line. It passes when the run ends with BENCH
PASS, which includes the 1,500-cycle bound on ``u_alone``'s oldest open
fetch, and prints the longest open fetch (317 cycles in run 90). The check was seen
to fail on a copy of the RTL without the slice's retry precedence
(``make starve-fill1-fault``, ``tests/cases/retry_without_precedence.patch``),
with a fetch open for 11,869 of the 12,000 load cycles, as the RTL before
the precedence also gave.

6. Not covered
==============

The cases below are not covered at the top level.

* An ECC write-back that races the write of ``FREE`` at the end of a
  retirement (DR-4). The mask reaches an entry only through a ring write of a
  ``FREE`` entry, and the retire command reads the entry and corrects the
  error long before the end. Errors in data bits are not planted either,
  because the mask inverts check bits only.
* All 16 AXI IDs outstanding at a core reset (DR-7). All 16 can be open: a
  read stays open after its slice's fill-buffer line has completed from
  another read of the same line, and a line allocated after beat 0 passed
  gets a read of its own. The ``core_reset`` run resets with 12 reads open.
  No run was checked for more than 12 reads open at once, and none resets
  with 16 open.
* A line installed in two ways. It is seen only through the fill-buffer
  allocation count and later hits.
* Program table lookup results for one line in consecutive cycles. The L1.5
  sends at most one request every two cycles, and no run stalls the table
  port in the one cycle that would make two of them meet.
* Eight fetches waiting in one slice's miss queue on an error fill and a good
  fill that complete together.
* A retire command answered BUSY or DENIED on an entry that holds a planted
  single-bit error. A ``FREE`` entry written with the inversion mask and then
  retired would test that the correction write-back keeps its state.
* Scan shift, which has its own simulation on the routed netlists (section 5).
* Retries at the L1.5's request register toward the program table. No run
  makes a lookup end in a retry (a scratch probe found none), so the miss
  arbiter's retry slots and the turns among retrying slices are not reached,
  and coverage lists them as missed.
* A mend that still let a fetch wait up to the bound of the starvation and
  bank loads (3,000 cycles at the top, 1,500 for ``u_alone``) would pass.
* The age of open fetches after a load ends. Only the 8,000-cycle limit and
  the bench's 5,000-cycle fetch timeout apply there.
* Starvation of fetches that hit among ports that fail, and of fetches of
  a ``FREE`` handle. The loads use lines beyond the length only, and the
  bank load adds one port that reads from the fabric on one bank.
* Core resets that meet entry reads, entry writes or retire commands, or a
  ring reset at the same time. The reset sweep sends field 2 commands only,
  at one ring-clock phase for each offset.
