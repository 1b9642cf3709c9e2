==========================
Whaleback-L1I release 1.2
==========================

Release 1.2 of Whaleback-L1I is commit ``9c719f2``. Its RTL holds the
stale-fill fix of the interface specification, section 8.1, which release
1.1 laid into the routed slice in metal, and mends two faults of release
1.1. Every level is laid out again from the RTL in the frozen outlines
(the plan, section 8.8), with the spare cells of the plan, section 15, and
signed off against the same locked limits. The hand-off views are built by
``make handoff`` (the integration notes, section 10) and are not kept in
the repository. Releases 1.1 and 1.0 stay buildable from commits
``6037576`` and ``dd85b6a``.

1. What changed from release 1.1
================================

* A fetch waits for a bounded time under any load. The program table picks
  error fills round-robin, a retrying miss in the slice takes the next free
  fill-buffer line ahead of newer misses, the slice's miss port sends its
  lines round-robin, a waiting walk step takes the turn after each install,
  and slices whose L1.5 lookup retried take the request register toward
  the program table in turn (the interface specification, section 4.2).
* A ring command that meets a core reset gets IN_RESET or its unit's own
  answer. The answer word of a ring node loads only when an answer is
  captured, and the core side takes no command for 7 core cycles after its
  reset (the interface specification, section 7.2).
* The stale-fill block is part of the RTL, so there is one design. The ECO
  patches and scripts of release 1.1 are not part of the build.
* The bench ends its ``errors`` run with a starvation load and its
  ``core_reset`` run with a sweep of core resets across ring commands, and
  every run checks the answer of a command that meets a core reset (the
  verification plan, section 3.2). ``make starve-fill1`` runs the
  starvation load with the bench's second slice at one fill-buffer line
  (section 5.4 of the same plan).
* The interface specification and the integration notes state what the
  design does where they were wrong or silent: the responses that can still
  come after ``rst_n`` falls, up to 16 open AXI reads, the retire command's
  answers, ECC correction on every entry access, withdrawn requests,
  pseudo-LRU, and the holding times of the slice's retirement outputs and
  miss request.

2. Verdicts
===========

Run 88 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh clone of commit
``9c719f2`` in an empty build folder, with the locked limits beside the
clone (run record 30). It rebuilt every level from the RTL to GDS and
signed off each level with ``--record``, one at a time. Make ended with
status 0 after 86 minutes.

=====================  ============================  ================  ==============
Level                  Verdict                       Setup at SS       Hold at FF
=====================  ============================  ================  ==============
Slice                  SIGNOFF PASS, 29 checks       +13.4 ps          +10.7 ps
Program table          SIGNOFF PASS, 28 checks       +4.8 ps           +12.4 ps
Top                    SIGNOFF PASS, 29 checks       +6.1 ps           +2.7 ps
Flat                   PASS, func and shift          +3.8 ps           +2.3 ps
=====================  ============================  ================  ==============

In the same run, the scan shift through every chain and the four-state
reset simulation passed at every level, the L1.5 hit bound measured 7
cycles against 8 (37 hits timed), the starvation check at one fill-buffer
line passed with a longest open fetch of 350 cycles, the metrics passed
(SLVT 11.5% / 2.3% / 15.4%, 11.8% of the whole design, spare cells aside),
and every planted fault of the project's own checks was refused.

After run 88, in the same clone, ``make handoff`` built 33 views, whose
partition GDS, LEF and Liberty files and the top's GDS equal those that the
flow wrote; ``make budgets`` wrote the generated budgets and pin orders,
which are committed; and ``make check-floorplan`` and
``make check-floorplan-whaleback_l1i`` passed. ``make model`` passed before
the run on the same RTL and models.

3. Open in this release
=======================

* Hold margins are small: +2.7 ps at the top's sign-off and +2.3 ps in flat
  timing at FF. The cause of the output-port padding that the top's timing
  ECO removes is still in the flow (run record 28).
* The starvation bounds are the bench's (3,000 cycles at the top and 1,500
  in the bench's second slice). No run makes an L1.5 lookup retry, so the
  new turns at the L1.5's request register are not reached by the bench.
* DRC runs on sampled windows only: sign-off's draw and further draws
  (``--seed`` 2 and 3 at the partitions, 2 at the top) took together 88 of
  260 windows in the slice, 56 of 90 in the table and 569 of 1,922 at the
  top, with no marker. Sign-off does not judge rules that stock blocks of
  the kit break too; those markers were not reviewed one by one. The kit
  has no LVS deck, so sign-off traces the metal to the cells' pins.
* Every path through a memory macro rests on its typical-only view, so
  those figures are estimates.
* Mutants survive as listed in the verification plan, section 4.2, and the
  cases of the verification plan, section 6, are not run by the bench.
* The integration notes, section 11, list what the chip must still check.
