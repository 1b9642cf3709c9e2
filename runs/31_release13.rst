==============================================
Runs 89 and 90: release 1.3, the bank turn
==============================================

1. Cause
========

Release 1.2 mended two causes of fetch starvation, at the program table's
error-fill pick and at the slice's fill-buffer line, but a third remained
at the slice's miss-queue credits (the interface specification, section
4.2). Every new fetch takes a credit at F1, and while fewer than two are
left, new fetches wait in their port's request register. With one credit
left, the credit was offered to the bank that a register named, and that
register toggled in every cycle, whether or not a credit was offered or
taken. The bank offered the last free entry was therefore the parity of
the cycle in which a credit came back. Under a steady miss load the
credits came back at a fixed parity, so the last free entry went to the
same bank each time, and a fetch on the other bank waited until two
entries happened to be free at once, which could take as long as the load
lasted.

2. Fix
======

The register now toggles only in a cycle in which the credit is offered to
one bank (``rtl/fs_miss_queue.sv``), so each offer passes the turn to the
other bank, and a bank whose fetch waits gets every second offer however
the credits come back. Within a bank the ports still take turns
round-robin. No other shared point of the RTL takes its turn from a
register that toggles in every cycle; the L1.5's issue turn, the fill
queue's pointers and the table's error turn each change on an event.

Synthesis counted 14,854 cells in the slice (14,734 in release 1.2); the
program table and the top's own logic are as in release 1.2 (9,268 and
16,218), and the program table's layout equals release 1.2's, DEF and GDS
byte for byte.

3. Bench case
=============

The ``errors`` run ends with a bank load (the verification plan, section
3.2): one port reads lines of its own of a 4,096-line program in sequence,
all on one bank, while the other 15 ports present failing fetches, for
12,000 cycles at each of three fabric settings, every read taken at once
and answered in order with both beats back to back after 10 cycles, after
17 cycles, or after a random 3 to 40. Every open fetch of every port is
held to 3,000 cycles while a load runs.

=====================================  ================================  ================================
Setting                                RTL of release 1.2 (``9c719f2``)  Release 1.3 (run 90)
=====================================  ================================  ================================
Port 1 reads on bank 0, fabric at 10   longest open fetch 1,191 cycles   653 cycles
Port 6 reads on bank 1, fabric at 17   six fetches of ports 4, 5 and 7   811 cycles
                                       open past the bound, answered
                                       11,057 to 11,211 cycles after
                                       they were taken
Port 11 reads on bank 1, fabric at     not reached: the run stops after  867 cycles
3 to 40                                the second setting
=====================================  ================================  ================================

The figures of release 1.2's RTL come from runs of the simulator on a copy
of that RTL with release 1.3's vectors. In scratch runs of the same kind,
with one setting each, a reading port on bank 1 starved the other bank at
a fabric of 10 cycles and at random latencies of 3 to 40 (fetches past the
bound and past the bench's 5,000-cycle response timeout), and a reading
port on bank 0 starved nothing at 15 or 17 cycles (longest open fetch
1,394 and 1,061 cycles) or at random latencies (1,285). The load
thus shows the fault where the returning credits meet the parity of the
waiting bank, which the second and third settings do. The sign-off fault
case ``tests/cases/credit_turn_every_cycle.patch`` puts the old toggle back
and must fail the ``errors`` run; in run 90 it failed at cycle 36,782.

4. Runs
=======

Run 89 laid out every level of commit ``20462ed`` (the mend) with ``make
-j2 gds-whaleback_l1i THREADS=4`` in this checkout's build folder, in
about 18 minutes, and then ran sign-off's slack check on the slice and the
top and ``make flat-timing``. Run 90 is ``make -j2 signoff THREADS=6
SIGNOFF_THREADS=12 SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh
clone of commit ``4fd3acd`` in an empty build folder, with the locked
limits beside the clone. Make ended with status 0 after 79 minutes (4,766
s). Run 90's final DEFs equal run 89's at every level, and give the same
flow, slack and flat figures.

The table gives sign-off's figures of run 90, in ps where not marked.

================================  ==============  ==============  ==============
Figure                            slice           table           top
================================  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                     29              28              29
Worst setup slack, SS             +1.5            +4.8            +5.6
Worst hold slack, FF              +10.6           +12.4           +6.3
Static IR drop, worse rail        0.27%           0.14%           0.72%
Power, workload at TT             72.4 mW         23.6 mW         405.5 mW
Standard-cell area                3,131 um2       2,047 um2       5,044 um2
Cells after synthesis             14,854          9,268           16,218
Coverage, lines / branches        99.7 / 99.1%    98.5 / 97.4%    98.7 / 97.6%
Mutants caught, all / control     29/30, 18/20    27/30, 17/20    28/30, 18/20
================================  ==============  ==============  ==============

Flat timing passed in both modes at SS, TT and FF, with +4.5 ps of setup
at SS and +5.1 ps of hold at FF. The layout excerpts below are from the
flow's final reports of run 89.

=====  =============  =============  ================  ===============
Run    Level          Setup, SS      Hold, FF          Router markers
=====  =============  =============  ================  ===============
89     slice          +1.9           +10.5             0
89     table          +5.0           +12.4             0
89     top            +5.4           +6.4              0
=====  =============  =============  ================  ===============

The slice's worst path at sign-off runs from ``fetch_req_valid[2]`` to its
port's ready register, an input path that starts at the 650 ps budget and
passes three hold buffers (hold6826, hold6923 and hold6828, 65 ps between
them at SS). Release 1.2's slice had +13.4 ps; the one-line change of the
RTL gave synthesis 120 more cells and the layout another placement, and the
slice's clock stage ended at +3.2 ps against release 1.2's +5.8. At the
top, global routing ended at -23.7 ps after repair, and the timing ECO's
output step took the output-port hold padding out, as in release 1.2, and
the top ended at +5.4 ps. The top's spare stage placed 6 spread groups
(406 spare cells), against 8 in release 1.2 (464): the plan, section 15.2,
counts the spread groups from the placed logic.

In the same clone after run 90, ``make handoff`` built 33 views (90 s), and
the partitions' GDS, LEF and Liberty views and the top's GDS equal the
flow's byte for byte. ``make budgets`` wrote new tables, committed with
this record: the slice's clock arrival moved with its new tree, and 411 of
its 412 south-edge pins lie at other places than in release 1.2; the
program table's rows are unchanged. ``make check-floorplan`` and ``make
check-floorplan-whaleback_l1i`` passed.

CI ran by hand from a fresh clone of commit ``ade8012`` (the release's code
and the generated tables), with ``CI=true`` and an empty ``HOME``: 20
steps passed in 9 min 49 s. The top's mutants took 574 s and the three
benches with coverage, on one thread each, 575 to 585 s.

5. What failed or went unchecked
================================

* The bank load fails on release 1.2's RTL at two of its three settings
  only where the reading port is on bank 1; with the reading port on bank
  0 that RTL passes. A fault of the same kind with the other parity would
  be caught by the second and third settings only if its phase met the
  waiting bank.
* The slice's setup margin fell to +1.5 ps (section 4). No ECO was run on
  it.
* The protocol models do not carry the credits, so the change is not
  modelled.
* DRC ran on sampled windows only. Sign-off's draw took 52 of 260, 36 of
  90 and 385 of 1,922 windows. After run 90, ``signoff run --only drc
  --seed N`` drew further windows in the same clone (seeds 2 and 3 at the
  partitions, 2 at the top), each with no marker, and ``flow/drc_windows.py``
  counted 86 of 260 windows in the slice, 56 of 90 in the table and 575 of
  1,922 at the top together.
