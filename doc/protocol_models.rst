================================
Whaleback-L1I protocol models
================================

1. Models
=========

Two Murphi models check the handle retirement protocol and the fetch slice's
tag pipeline. The retirement model follows the messages between the program
table, the L1.5, the fill broadcast, the slices and the cores. The pipeline
model follows one slice cycle by cycle, from the F1 grant to the tag write.
Both are checked with rumur (Debian package ``rumur``, version 2025.02.02).
The verifier that rumur generates is compiled with ``cc -O2 -mcx16`` and runs
on two threads.

The models and their sources are listed below.

==================  ==========================  ==============================================
Model               Source                      Scope
==================  ==========================  ==============================================
Retirement          ``model/retire.m``          Program table entries, merge table and
                                                retirement sequencer, L1.5 tags, reads and
                                                walk, fill broadcast, slice tags, fill-buffer
                                                lines and walk, cores and their drain
                                                acknowledge, ring commands
Slice pipeline      ``model/slice_pipeline.m``  F1 arbitration, F2, F3 miss handling, fill
                                                buffer, tag read-modify-write with the hold
                                                rule, tag walk and its turn after each
                                                install, the stale-fill comparison
==================  ==========================  ==============================================

``make model`` checks both models of the design, with the stale-fill
comparison, and the pipeline model of a slice without it, which must fail
with the stale fill.
It ends with ``N passed, M failed`` and fails unless all three runs behave as
expected. ``make model-cases`` takes each rule of the design out in turn and
expects the failure that the rule prevents. Both targets run outside CI and
leave the generated models, verifiers, logs and counterexample traces in
``build/model``. ``model/check_model.sh`` builds and judges one run.

Each model has configuration constants at its top. ``ERRATUM_FIX`` (the
stale-fill comparison) is false unless a run sets it. The other constants
name rules of the design and are true. A run sets constants by rewriting a copy of the model.

1.1 Checks
----------

Each handle carries a program version, 0 before its reuse and 1 after it.
Every line, beat and fetch in the models carries the version it belongs to,
so a response from another program is seen directly. A line installed in a
slice after the slice's walk has read its set is marked, so that the listed
erratum is reported by its own message.

The checks are listed below. An assertion fails in the state where the fault
occurs. A liveness property fails when a reachable state has no path to a
state in which the property holds, so a fetch that replays without end fails
it although the model never stops.

=========================================================  ==========  ==========  ==========
Check                                                      Kind        Retirement  Pipeline
=========================================================  ==========  ==========  ==========
A line is installed in at most one way                     assertion   slices and  slice
                                                                       L1.5
One response per port per cycle                            assertion   no          yes
A hit returns its own line, of its fetch's program         assertion   yes         yes
A hit way's data rows belong to its tag                    assertion   no          yes
A fill-buffer line never combines beats of two programs    assertion   yes         yes
No line of the handle remains when the retirement ends     assertion   yes         yes
A fetch that a warp waits on never gets an error fill      assertion   yes         yes
``retire_valid`` and the end of the retirement reach only  assertion   yes         yes
slices in the state that expects them
Every fetch is answered                                    liveness    yes         yes
Every retirement ends                                      liveness    yes         yes
=========================================================  ==========  ==========  ==========

Deadlock detection is set to states with no enabled rule. The retirement
model's bounded run ends in states where fetches keep hitting, which rumur's
default detection of stuttering reports as a deadlock, so progress is checked
by the two liveness properties instead.

2. Retirement model
===================

2.1 Contents
------------

Every action is one atomic step, and steps interleave in any order, so every
message can take any time. The components are listed below.

=================  ==========================================================================
Component          State and steps
=================  ==========================================================================
Ring               Writes a ``FREE`` entry (new program version), starts a retirement,
                   and a start while one runs, which changes nothing.
Core               One fetch at a time, of either handle. A fetch is a demand fetch (a
                   warp waits on it) or fetched ahead (no warp waits). The core
                   acknowledges the drain when no demand fetch of the handle is open.
Slice              Retirement state, tag of each line, one fill-buffer line per line,
                   one miss of each line in flight toward the arbiter. Lookup, replay,
                   install (tag write), walk start, walk past the line's set, done.
L1.5               Tag of each line, a read of both beats after a lookup hit, the walk.
Program table      Entry state and version, request input, two merge-table entries per
                   line, the retirement sequencer (drain, L1.5 walk, end).
Fill broadcast     Each beat reaches every slice and the L1.5 install in one step.
=================  ==========================================================================

2.2 Size and what is left out
-----------------------------

The model has two slices, two handles with one line each, one fetch per core,
and one retirement followed by one reuse. The design has four slices. With
three, the run passed 30 million states in 400 s without finishing, so the
model is cut to two. Further slices add interleavings of the same messages,
and no message needs a third slice to meet another. Slices, handles and
merge-table entries are declared symmetric, so rumur merges states that differ only in their order.

Left out: set conflicts and replacement, which the pipeline model covers, the
L1.5 victim reservation, ECC, AXI error responses, length checks, the ring's
frames and timing, resets, and all cycle timing. The AXI beat, its hand-over
to the broadcast and its delivery are one step.

3. Slice pipeline model
=======================

3.1 Contents
------------

One firing of the clock rule is one cycle of the slice. Between cycles, the
environment may present a fetch, deliver a fill beat (at most one a cycle),
start the retirement, acknowledge the drain, end the retirement and write the
entry again. The clock rule's parameters are the F1 grant of each bank and the
victim way of an install that starts in the cycle. Round-robin arbitration is
modelled as any grant that leaves no bank idle while it has a fetch that
could go, and the victim as any way, so the results hold for any replacement
policy.

The use of the macros by each operation is listed below.

=========  =========================================================  =======================
Operation  Cycles from its start                                      Macros
=========  =========================================================  =======================
Fetch      F1 read (0), F2 (1), F3 response or miss handling (2)      its bank's tag copy
                                                                      and four data macros
Install    tag read (0), beat 0 rows (1), beat 1 rows and tag         both banks
           write (2)
Walk       tag read (0), tag write (2)                                both tag copies
=========  =========================================================  =======================

Installs take the banks first, then the walk, then fetches. A bank starts
one fetch a cycle, and a port at most one over both banks, replays included.
A read of the tag row for an install or the walk is held while another
read-modify-write of the row has its write still to come. A miss in F3
replays if its line was written in the previous cycle, joins the fill-buffer
line of its line (also in the cycle of that line's tag write), allocates a
free line, or waits for one. A fill-buffer line collects both beats in either
order, installs, and stays allocated until its tag write. Its waiting fetches
then replay through F1. After an error fill they replay and leave F3 with the
error. The stale-fill comparison compares the install's handle with the retiring
handle at the tag write and, when armed, writes the row with the victim way
invalid.

3.2 Size and what is left out
-----------------------------

The model has one set, two ways, two ports and two handles with one line
each, both lines in the one set. Three fetches can be in flight, two warps on
port 0 and one on port 1, and ``FILL_LINES`` is 2 (the design's setting of 3
gives the same state space, because there are only two lines). A fetch reads
chunk 0 (bank 0, beat 0) or chunk 3 (bank 1, beat 1). The warp on port 1 runs
only the second handle. With it running both handles, the run took 2.7
million states and about 240 s, too close to the five-minute limit.

Left out: the port registers and ``fetch_req_ready``, F4 and the response
data path, the tree pseudo-LRU, the second tag copy (both copies are written
together, so a fetch reads the same row from either), ECC, the initialization
walk and the 127 other sets of the walk. Beats of a line arrive only while a
fill-buffer line waits for it, since the slice ignores all others, and from
any slice's miss. Error beats of the retiring handle arrive only after this
core has acknowledged. After the end of the retirement no beat of the old
program arrives, as the retirement model's rule for the end of the
retirement ensures.

4. Results
==========

The runs of ``make model`` and ``make model-cases`` are listed below, with
their states and times on two threads of the shared machine, from commit
``9c719f2``, whose slice pipeline model takes the walk's turn after each
install as the RTL does. A run that fails an assertion stops at its first
error, and the states it explores before that vary with the threads, so
those figures are from one run. Runs that pass and runs that fail a
liveness property explore the whole state space, the same every time.
``make model`` took about 4 minutes and ``make model-cases`` about 15.
Both were run again on commit ``20462ed``, whose RTL is release 1.3's and
whose models are unchanged: every run had the same outcome, and every run
that passes or fails a liveness property the same states. The models do
not carry the miss queue's credits, so release 1.3's change is not modelled.

===================  ==========  ================================  ====================  =========  ========
Run                  Model       Setting                           Outcome                  States  Time (s)
===================  ==========  ================================  ====================  =========  ========
retire               retirement  the design                        pass                  1,699,826  118
slice                pipeline    the design                        pass                  1,208,028  122
slice_no_block       pipeline    no stale-fill comparison          stale fill              215,617  4
retire_no_block      retirement  no stale-fill comparison          stale fill               78,539  1
retire_arm_valid     retirement  armed from ``retire_valid``       liveness fails        3,332,101  277
retire_late_merge    retirement  merge after the first beat        liveness fails        1,339,174  97
retire_free_early    retirement  end without the beat check        mixed line              415,004  9
retire_done_early    retirement  done with fetches still open      other program            48,085  1
retire_l15_twice     retirement  second L1.5 install allowed       two L1.5 ways             5,565  0
retire_ack_late      retirement  no comparison, core waits         pass                    275,151  18
slice_arm_valid      pipeline    armed from ``retire_valid``       liveness fails        1,249,002  182
slice_two_per_port   pipeline    two fetches of a port a cycle     two responses            65,843  2
slice_one_beat       pipeline    install on beat 1 alone           tag and data differ      21,094  0
slice_no_hold        pipeline    no hold rule                      walk or data            479,908  13
slice_block_enable   pipeline    tag write enable gated            tag and data differ     667,426  18
slice_no_compare     pipeline    no F3 comparison                  pass                  1,208,028  144
slice_ack_late       pipeline    no comparison, core waits         pass                    789,208  86
slice_one_fill_line  pipeline    ``FILL_LINES`` = 1                pass                    441,768  39
===================  ==========  ================================  ====================  =========  ========

The pipeline model does not hold the slice's retry precedence for
fill-buffer lines, so its retrying fetches still have none.

5. Findings
===========

5.1 The slice without the stale-fill comparison
-----------------------------------------------

The slice without the comparison shows the listed erratum in both models (the interface
specification, section 8.1, and the design review, DR-8). In the shortest
trace, a core fetches ahead on the retiring handle and misses, the core
acknowledges the drain, the slice walks its set, and the fill then arrives
and is installed. The line is still valid when the retirement ends.

The erratum needs a fetch of the handle that is still open at the core's
acknowledge. When the core holds ``drain_ack`` until every fetch of the
handle has been answered, both models pass with the slice without the comparison
(``retire_ack_late``, ``slice_ack_late``). Without the comparison this would
be a workaround, beside reusing a handle only for the same program image.

With the stale-fill comparison armed from the start of the slice's walk until the end
of the retirement, both models pass. Two further rules were needed for that,
5.3 and 5.5 below.

5.2 Comparison armed from ``retire_valid`` (DR-19)
--------------------------------------------------

Both models show the hang (``retire_arm_valid``, ``slice_arm_valid``). A warp
of the retiring handle misses before its core acknowledges, the comparison
blocks its fill, the fetch replays and misses again, and the program table
still serves it normally because the core has not drained. The fetch is never
answered and the retirement never ends. Arming at the start of the walk
removes the hang, because a demand fetch no longer exists once the core has
acknowledged.

5.3 Blocked install and the victim way
--------------------------------------

An install writes the victim way's data rows before its tag row. If the
comparison only suppresses the tag write enable, the victim way keeps its old,
valid tag over the retiring handle's data, and a later hit on the old line
returns the wrong instructions (``slice_block_enable``). A blocked install
must write its tag row with the victim way invalid, that is, gate the new
way's valid bit rather than the write enable.

5.4 Merge after the first beat (DR-21)
--------------------------------------

The retirement model shows the hang (``retire_late_merge``). One slice's miss
starts a read, beat 0 is broadcast, and a second slice, whose fill-buffer
line was allocated after beat 0 passed, has its miss merged into the same
read. Its line receives beat 1 only and waits without end. With merging
allowed only until the first beat is sent, and a later miss given a read of
its own, the model passes. The retirement plays no part in this case.

5.5 Beats in flight at the end of the retirement (DR-22)
--------------------------------------------------------

The retirement model shows the stale line (``retire_free_early``). Two slices
miss one line. The second slice's line is completed by the first slice's
fill, so its own miss is left in the arbiter. That miss later hits the L1.5,
whose read is still in flight when the L1.5 walk and the end of the
retirement pass. After the entry is written again, a new fetch's fill-buffer
line takes the old program's beat. With the end of the retirement waiting
for L1.5 reads and fill beats of the handle, and for slices to handle
delivered beats, the model passes.

5.6 Fetches still open at ``retire_done``
-----------------------------------------

The end of the retirement must also wait for the slices' own fetches of the
handle (``retire_done_early``). A fetch fetched ahead is still open after the
acknowledge. Its fill is blocked by the stale-fill comparison, it replays, and the slice
reports done while the replay waits for F1. The retirement ends, the entry is
written with a new program, and the replay misses and is answered with the
new program's line. Waiting for ``retire_path_quiet`` for a fixed number of
cycles does not cover this, because a replay can wait for its bank for any
number of cycles. The model passes when a slice reports done only once no
fetch, fill-buffer line or install of the handle remains in it.

5.7 Two reads of one line in the L1.5
-------------------------------------

Two reads of one line can both install it in the L1.5
(``retire_l15_twice``). A second slice's lookup misses before the first read
has sent any beat, so no install is in flight to compare with, and its
request reaches the program table after beat 0 was sent. Under the rule of
5.4 it gets a read of its own, and both reads install the line, in two ways.
The victim reservation of DR-20 does not prevent this. The model passes when
an L1.5 install whose line already hits in the set rewrites that way.

5.8 Pipeline rules of the design review
---------------------------------------

The pipeline model shows each failure of the design review when its rule is
taken out, and passes with all of them in.

* DR-1 (``slice_two_per_port``): two warps of port 0 wait on both banks of one
  line, and their replays start in the same cycle on the two banks. Two
  responses leave F3 for port 0 in one cycle.
* DR-3 (``slice_one_beat``): a line that installs on beat 1 alone, when it was
  allocated after beat 0 passed, leaves its beat 0 rows unwritten, and a hit on
  chunk 0 reads data that does not belong to the tag.
* DR-4 (``slice_no_hold``): in one order, the walk reads the set, an install of
  the other handle reads it a cycle later, the walk writes the handle's way
  invalid and the install writes it back valid. In the other order, the walk
  reads the set while an install is writing its data rows and then writes back
  the evicted line's tag over the new data.

The F3 comparison of DR-2 with lines installed in earlier cycles never fires
(``slice_no_compare`` passes). An install holds both banks from its tag read
to its tag write, and its fill-buffer line stays allocated until the tag
write, so a miss that read the tags before the install reaches F3 while the
line is still allocated, and joins it. Joining the line in the cycle of its
tag write is the comparison with the line being installed, and it is needed.
The comparison with earlier installs is kept, because a shorter install or a
fill-buffer line freed before its tag write opens the window again.

With ``FILL_LINES`` at 1 the model passes, including a miss that finds every
fill-buffer line busy and waits for one.

6. Decisions
============

The models needed the rules below. Each is a rule for the interface
specification. The last column says where the specification already states
it.

====  ===========================================================================  ==================
ID    Rule                                                                         Specification
====  ===========================================================================  ==================
M-1   A core may acknowledge a drain while fetches of the handle are still open,   Section 5
      when no warp waits on them. It presents no fetch of the handle after the
      acknowledge until the entry has been written again. Each open fetch is
      still answered, with the old program's line or with ``fetch_rsp_error``,
      and never with a later program's line.
M-2   The stale-fill comparison is armed from the slice's first walk read until    Section 8.1
      ``retire_free``.
M-3   An install blocked by the stale-fill comparison writes its tag row with the  Section 8.1
      victim way invalid and releases its waiting fetches to replay.
M-4   A slice reports ``retire_done`` only when its walk has written its last      Section 8, step 2
      set and no fetch, fill-buffer line or install of the handle remains in it.
M-5   The program table merges a miss only until the read's first beat has been    Section 10.2
      sent. A later miss gets a read of its own. Error fills merge only with
      error fills.
M-6   The retirement ends only when no L1.5 read or fill beat of the handle is in  Section 8, step 4
      flight and the slices have handled the beats already delivered.
M-7   An L1.5 install whose line already hits in its set rewrites that way.        Section 10.4
M-8   A program table fill installs in the L1.5 only if its handle was ``VALID``   Sections 8 and 10.4
      when each beat was sent. The L1.5 walk starts only after every read of the
      handle has sent both beats.
M-9   Every fill, an error fill too, has two beats. A fill-buffer line takes any   Section 10.1
      beat of its handle and line, from any slice's miss, and completes when it
      holds both.
M-10  A fill-buffer line stays allocated until its tag write. The fill of its own  Not yet
      miss may then arrive after the line was completed by another slice's fill
      and pass unused, so a slice can have more misses in flight than
      ``FILL_LINES``.
M-11  An install holds both banks from its tag read to its tag write, with its     Section 4.2, in part
      data rows written in between, so no fetch reads a way whose rows have
      changed before its tag (three cycles in the model). Installs go first,
      then the walk, then fetches.
M-12  A read of a tag row for an install or the walk is held while another         Section 4.3
      read-modify-write of that row has its write still to come.
M-13  Waiting fetches of an error fill replay through F1, one per port per cycle,  Section 4.2, in part
      and leave F3 with ``fetch_rsp_error``.
M-14  A miss that finds every fill-buffer line busy waits in the miss queue and    Section 4.2
      replays when a line frees.
M-15  One retirement runs at a time. A second start is answered BUSY and changes   Section 7.3
      nothing.
====  ===========================================================================  ==================

7. Cases of the second review
=============================

The verdict of the models on each case is listed below.

======  ===================================================  ==================================
Case    Failing case                                         Verdict
======  ===================================================  ==================================
DR-19   Late change armed from ``retire_valid``: a running   Shown by both models (liveness).
        warp's fetch replays without end and the drain       Arming at the walk start passes.
        never completes.
DR-21   A miss merged after the read's first beat never      Shown by the retirement model
        gets beat 0.                                         (liveness). The merge rule passes.
DR-22   A fill on its way at the end of the retirement       Shown by the retirement model (a
        reinstalls a stale line.                             fill-buffer line combines the old
                                                             and new programs). The rule passes
                                                             together with M-4.
======  ===================================================  ==================================

8. Bench cases
==============

Each counterexample becomes a testbench case, listed below. The cases marked
ECO need the stale-fill comparison, which the RTL holds; "Frozen" gives the
outcome without it.

=====================  =================================================================  ===================================================
Case                   Stimulus                                                           Expected outcome
=====================  =================================================================  ===================================================
Stale fill after the   Core 0 fetches ahead on H and misses. The fabric holds the read.   Frozen: the listed erratum (the reused H hits the
walk (ECO)             Retire H, acknowledge core 0 at once with the fetch open, let      old line). ECO: the open fetch gets the old line or
                       slice 0 walk, then release the read. End the retirement, write H   an error, and the fetch of the new H misses and
                       with a new program and fetch the same line.                        returns the new program.
Running warp during    Retire H while a warp of core 0 keeps missing on H, with the       Every fetch of H returns H's line, never an error,
retirement (ECO)       fabric slow. Core 0 acknowledges only after its fetches return.    the drain completes and the retirement ends.
Blocked install over   While slice 0 walks H, let a fill of H complete in a set whose     The line of K misses afterwards and is fetched
a valid line (ECO)     victim way holds a valid line of K.                                again, and no fetch of K returns H's data.
Late merge             Slices 0 and 1 miss one line. Hold beat 1 at the fabric, let beat  Slice 1's fetch returns the line. Its miss gets a
                       0 pass, then present slice 1's miss to the program table, then     read of its own.
                       release beat 1.
Beat in flight at the  Slices 0 and 1 miss one line of H. Slice 1's line completes from   The retirement ends only after the L1.5 read's beats
end of a retirement    slice 0's fill while slice 1's miss waits in the arbiter, then     have passed. The fetch of the new H returns the new
                       hits the L1.5. Retire H with both cores acknowledging at once,     program.
                       write H with a new program, fetch the line from slice 0.
Open fetch at          Slice 1 holds a fetch fetched ahead on H whose fill the            ``retire_done`` of slice 1 follows that fetch's
``retire_done`` (ECO)  comparison blocks. Keep the fetch's bank busy with other ports'    response. No response after the end of the
                       fetches so that its replay waits. Write H again at once.           retirement carries the new program for an old fetch.
Second read of one     Slices 0 and 1 miss one line in the same cycles. Stall the         The line occupies one L1.5 way (a monitor on the
line in the L1.5       program table's request input until the first read's beat 0 has    L1.5 tag writes), and both fetches return it.
                       been sent.
Replays of one port    Two warps of port 0 wait on chunks 0 and 1 of one line.            Port 0 gives one response a cycle.
Beat 1 first           A line is allocated after its beat 0 passed, and beat 1 of         Nothing is installed before beat 0 of its own fill,
                       another slice's fill arrives.                                      and chunk 0 returns the right data.
Walk against a fill    Walk H while a fill of K completes in the same set, with the       H is gone after the walk, K hits, and no way
                       install starting one cycle after the walk's read, and again one    returns another line's data.
                       cycle before it.
=====================  =================================================================  ===================================================
