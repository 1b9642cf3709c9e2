==============================================
Runs 86 to 88: release 1.2, the RTL mends
==============================================

1. Cause
========

Two faults of release 1.1's RTL (the frozen RTL with the stale-fill patch)
broke rules of the interface specification.

* Fetches starved under a stream of failing misses (section 4.2). The
  program table picked the next error fill by the lowest merge-table entry,
  and its free list gives entries out in order, so under a steady load of
  fetches beyond the length the high entries were never picked, and a fetch
  could stay open for as long as the load lasted. In the slice, a fetch that found no free fill-buffer line went
  back to the miss queue to retry, became eligible only in a cycle with a
  free line, and reached F3 two cycles after newer misses in F1 and F2,
  which took the line first. With one fill-buffer line it lost every time.
* A core reset that fell just after a unit answered a ring command turned
  the answer into OK with data 0 (sections 7.1, 7.2 and 9). The ring node's
  answer registers are clocked through a gate that every reset opens, and
  they have no reset, so while the core domain was in reset they loaded the
  unit's reset values in every cycle, and the ring half could sample the
  word after the reset had rewritten it.

2. Fix
======

The RTL mends are in the slice, the program table and the top's L1.5 and
ring nodes. Each waiting request is now served in turn.

=====================================  ===============================================================
Place                                  Change
=====================================  ===============================================================
Program table, error-fill pick         Round-robin from above the entry that last sent its second beat
Slice, fill-buffer line for a retry    While any miss-queue entry retries, only the retry in flight
                                       may allocate a line at F3, one retry at a time, picked by a
                                       round-robin of its own ahead of the ready entries
Slice, miss port                       Fill-buffer lines sent round-robin, not lowest first
Slice, tag sequencer                   A waiting walk step takes the turn after each install
L1.5, request toward the table         Slices whose lookup retried are owed the register and take it
                                       in turn
Ring node, core side                   The answer word loads only on a capture (the gate no longer
                                       opens in reset), and no command is taken for 7 core cycles
                                       after a reset, more than one ring period
=====================================  ===============================================================

Sign-off counted 14,734 synthesized cells in the slice (14,230 in release
1.1's base), 9,268 in the program table (9,145) and 16,218 in the top's own
logic (16,072), the stale-fill block included. The
stale-fill block of release 1.1's ECO design is now part of the RTL, so
the ECO design and its scripts leave the build; they run at commit
``6037576``.

The partition floorplans had sized each core from the synthesized cell
area. With the stale-fill block in the RTL the slice's core came out
252.61 um wide instead of the frozen 252.40, and its east macros fell 4 nm
outside the core, so the floorplan stopped. The floorplans now set the dies
to the frozen widths (the plan, section 8.8) and print the width that 54%
would ask (252.59 um for the slice).

3. Bench cases
==============

The bench's ``errors`` run ends with a starvation load and its
``core_reset`` run with a sweep of core resets across ring commands (the
verification plan, section 3.2). ``make starve-fill1`` runs the starvation
load with the bench's second slice at one fill-buffer line (section 5.4).

================================  ===============================  ================================
Case                              RTL before the mends (8df0bf3)   Mended RTL (run 88)
================================  ===============================  ================================
Top, 12,000-cycle load            fetches open past the 3,000-     longest open fetch 1,251 cycles
                                  cycle bound on ports 4, 8 to 11
                                  and 13 at cycle 11,712
Second slice, fills held, 3       open past the 1,500-cycle bound  longest open fetch 341 cycles
lines                             (port 0 at cycle 11,350)
Second slice, 1 line              open 11,869 of 12,000 cycles     longest open fetch 350 cycles
(``make starve-fill1``)
Reset sweep, 111 offsets          wrong answers at every node      every answer IN_RESET or the
                                                                   unit's own
================================  ===============================  ================================

The figures before the mends come from bench runs on commit ``8df0bf3``
and, for one line, on the RTL with the retry precedence taken out
(``make starve-fill1-fault``).

4. Runs
=======

Run 86 laid out every level of commit ``39ea860`` (the stale-fill block in
the RTL, without the mends), and run 87 the same flow with the mended RTL
as of commit ``f3824a1``, both with ``make -j2 gds-whaleback_l1i THREADS=4``
in about 12 minutes. Run 88 is ``make -j2 signoff THREADS=6
SIGNOFF_THREADS=12 SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh
clone of commit ``9c719f2`` in an empty build folder, with the locked limits
beside the clone.

The table gives sign-off's figures of run 88, in ps where not marked.

================================  ==============  ==============  ==============
Figure                            slice           table           top
================================  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                     29              28              29
Worst setup slack, SS             +13.4           +4.8            +6.1
Worst hold slack, FF              +10.7           +12.4           +2.7
Static IR drop, worse rail        0.32%           0.14%           0.72%
Power, workload at TT             72.3 mW         23.6 mW         405 mW
Standard-cell area                3,062 um2       2,047 um2       5,214 um2
Cells after synthesis             14,734          9,268           16,218
Coverage, lines / branches        99.7 / 99.1%    98.5 / 97.4%    98.7 / 97.6%
Mutants caught, all / control     29/30, 18/20    27/30, 17/20    28/30, 18/20
================================  ==============  ==============  ==============

Make ended with status 0 after 86 minutes (5,187 s). Flat timing passed in
both modes at SS, TT and FF, with +3.8 ps of setup at SS and +2.3 ps of
hold at FF in the functional mode. The three levels' final DEFs give the
same flat figures as run 87's, whose RTL differed only in comments. The
layout excerpts below are from the flow's final reports.

=====  =============  =============  ================  ===============
Run    Level          Setup, SS      Hold, FF          Router markers
=====  =============  =============  ================  ===============
86     slice          +7.4           +11.6             0
86     table          +7.5           +12.3             0
86     top            +9.4           +3.6              0
87     slice          +9.3           +9.9              0
87     table          +5.0           +12.4             0
87     top            +7.9           +2.8              0
=====  =============  =============  ================  ===============

Run 86's flat timing gave +4.6 ps of setup and +2.9 ps of hold. Sign-off's
slack check alone on run 87's levels gave +13.4 / +10.7, +4.8 / +12.4 and
+6.1 / +2.7 ps, as run 88 then did. At run 87's top, global routing ended
at -21.5 ps after repair and the routed top at -37.1 ps with -30.3 ns of
TNS, nearly all of it on output ports padded with hold buffers; the timing
ECO's output step took them out and the top ended at +7.9 ps.

In the same clone after run 88, ``make handoff`` built 33 views, and the
partitions' GDS, LEF and Liberty views and the top's GDS equal the flow's
byte for byte. ``make budgets`` wrote new tables, committed with this
record: the partitions' clock arrival moved with the new trees, and 407
slice and 413 table pins lie at other places on the same edges than in
release 1.1, which was not analysed further.

CI ran by hand from a fresh clone of commit ``57c1674`` (the release's
code and the generated tables), with ``CI=true`` and an empty ``HOME``: 20
steps passed in 13 min 29 s. The top's mutants took 638 s and the three
benches with coverage, on one thread each, 753 to 803 s; the new
``starve-fill1`` step and its fault case took 3 s each.

5. What failed or went unchecked
================================

* The first slice floorplan of run 86 stopped (section 2).
* The slice's sign-off bench first held 13 runs, one over sign-off's limit
  of twelve, when the erratum run joined the list beside ``error_retry``.
  The list is now the eleven shared runs and ``erratum``, which carries the
  ``error_retry`` rounds. With the retry arbiter beside the ready one, the
  planted grant fault (``tests/cases/replay_grant_stuck.patch``) no longer
  fails those rounds but the ``ring`` run, and the fault case names that
  run.
* The sign-off bench may not set a design parameter, so its second slice
  has three fill-buffer lines with two fills held; one line is checked by
  ``make starve-fill1`` outside sign-off.
* Top mutant C99 survives. A scratch probe found that no run makes an L1.5
  lookup retry, so the L1.5's new turns are not reached by the bench, and a
  phase that reaches them was not written.
* DRC ran on sampled windows only. After run 88, ``signoff run --only drc
  --seed N`` drew further windows in the same clone (seeds 2 and 3 at the
  partitions, 2 at the top), each with no marker. ``flow/drc_windows.py``
  read the places that the draws took: 88 of 260 windows in the slice, 56
  of 90 in the table and 569 of 1,922 at the top together. Hold margins at
  the top are small (+2.7 ps, and +2.3 ps flat).
* Variants of the starvation load (fetches of a ``FREE``
  handle, a port reading from the fabric or hitting among failing ports)
  were not added to the bench.
