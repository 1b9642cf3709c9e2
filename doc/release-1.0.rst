==========================
Whaleback-L1I release 1.0
==========================

Release 1.0 of Whaleback-L1I is the ECO design of commit ``dd85b6a``: the
RTL of tag ``rtl-freeze-1`` with the stale-fill fix of the interface
specification, section 8.1, laid into the routed fetch slice as a
functional ECO. All four slice instances use the one ECO slice. The program
table is the frozen one, and the top is the frozen top's routed database
with its timing ECO run again against the ECO slice. The hand-off views are
built by ``make handoff`` (the integration notes, section 10) and are not
kept in the repository.

1. Verdicts
===========

Run 70 is ``make signoff`` from a fresh clone of commit ``dd85b6a`` in an
empty build folder, with the locked limits beside the clone (run record 22).
It rebuilt the frozen design at every level from the RTL to GDS, laid the
ECO into the routed slice, ran the top's timing ECO against the ECO slice,
and signed off both designs one configuration at a time. The two ECO
configurations were judged with the release bars (``signoff run
--release``), which allow nothing open and hold every recorded figure to
within 2% of ``runs/signoff.csv``. The table gives the verdicts and the
worst slacks of run 70.

=====================  ============================  ================  ==============
Design and level       Verdict                       Setup at SS       Hold at FF
=====================  ============================  ================  ==============
Frozen slice           SIGNOFF PASS, 28 checks       +6.6 ps           +10.3 ps
Frozen program table   SIGNOFF PASS, 28 checks       +30.9 ps          +12.1 ps
Frozen top             SIGNOFF PASS, 29 checks       +3.6 ps           +7.6 ps
Frozen, flat           PASS, func and shift          +1.6 ps           +5.6 ps
ECO slice              SIGNOFF PASS, 31, release     +6.3 ps           +11.0 ps
ECO top                SIGNOFF PASS, 32, release     +3.3 ps           +7.8 ps
ECO, flat              PASS, func and shift          +1.7 ps           +5.8 ps
=====================  ============================  ================  ==============

The ECO changes 143 cells of the slice (76 added, 67 removed, none
resized or moved), 0.997% of its synthesized cells against the goal of 2%.
Sign-off's ``[frozen]`` check finds no change to ports, pins, pin order,
outline, the placement of the other cells or the clock tree beyond the
listed exceptions. The ECO netlist is proven equal to the patched RTL by
sign-off and by the equivalence checker.

In the same run, the scan shift through every chain and the four-state
reset simulation passed at every level of both designs, the L1.5 hit bound
measured 7 cycles against 8, and every planted fault of the project's own
checks was refused. ``make handoff`` built 33 views of each design,
``make budgets`` wrote the generated budgets equal to the committed files,
and ``make model`` passed its two models of the ECO design.

2. Known misses of the frozen design
====================================

* The stale-fill erratum (the interface specification, section 8.1). A
  fill that arrives during a slice's tag walk can install the retiring
  handle's line after the walk, and once the handle holds another program
  a fetch can hit the stale line. The ECO's bench run ``test=erratum``
  fails on the frozen RTL and passes on the ECO design, and the frozen
  slice's protocol model fails with it. The integration notes, section
  6.3, give the workarounds for the frozen design.

3. Open in this release
=======================

* DRC runs on sign-off's sample of windows only. Sign-off does not judge 16
  rules that stock blocks of the kit break too, and those markers were not
  reviewed one by one. The kit has no LVS deck, so sign-off traces the
  metal to the cells' pins.
* Every path through a memory macro rests on its typical-only view, so
  those figures are estimates.
* Mutants 17 and 28 of the slice survive the bench of both designs, and
  C107 the ECO top's. Mutant 17 is caught by the bench run ``error_retry``,
  which was added after the release (run record 23). The verification plan,
  section 4.2, gives the reasons for the others.
* The cases of the verification plan, section 6, are not run by the bench.
* The integration notes, section 11, list what the chip must still check.
