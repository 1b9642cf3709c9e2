==========================
Whaleback-L1I release 1.1
==========================

Release 1.1 of Whaleback-L1I is commit ``6037576``. It holds two designs
of the same frozen RTL (tag ``rtl-freeze-1``) and the same locked limits as
release 1.0:

* Base 1.1, laid out again with groups of spare cells at every level (the
  plan, section 15), so that a fix after tape-out can be made in the metal
  layers alone.
* The ECO design 1.1: the stale-fill fix of the interface specification,
  section 8.1 (``eco/``), laid into base 1.1's routed slice in metal alone,
  on 27 of the slice's spare cells. All four slice instances use the one ECO
  slice. The program table and the top are base 1.1's.

The function of the ECO design is release 1.0's. The hand-off views are
built by ``make handoff`` (the integration notes, section 10) and are not
kept in the repository. Release 1.0 stays buildable from commit
``dd85b6a`` (``doc/release-1.0.rst``).

1. What changed from release 1.0
================================

* Spare cells: five groups in each slice (145 cells), three in the program
  table (87) and 16 in the top's own logic (464), 29 cells each: 27 LVT
  gates, one scan register on the free-running core clock and one tie cell
  that holds every input low. They are placed by a scripted stage after
  placement and before the clock tree, from regions that the plan derives
  from the data flow (run record 24). They are counted in utilization but
  not in the synthesized cells or the SLVT share.
* The stale-fill ECO changes no cell: sign-off's ``[frozen]`` check finds
  the base layers, fill included, the ports, pins, pin order, outline and
  clock tree of the slice unchanged, with 0.0% of the slice's instances
  changed against the goal of 2% (release 1.0's ECO added 76 cells and
  removed 67, 0.997%). The fix's arm register is a spare register (run
  record 25).
* The top's timing ECO sizes drivers up on pins over the slew limit on the
  extracted wires (run record 26), and takes out the global route's hold
  buffers in front of output ports with less than 30 ps of setup, with the
  port buffers of such ports swapped for faster ones (run record 28). The
  latter closed flat timing, which base 1.1 had missed by 12.8 ps.
* ``make signoff`` judges the ECO configurations' own rows of the sign-off
  record against the committed ones (run record 28, section 4).

2. Verdicts
===========

Run 85 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh clone of commit
``6037576`` in an empty build folder, with the locked limits beside the
clone (run record 29). It rebuilt base 1.1 at every level from the RTL to
GDS, laid the ECO into the routed slice, and signed off both designs one
configuration at a time: the three base levels with ``--record`` and the
two ECO configurations with the release bars (``--release``), which allow
nothing open and hold every recorded figure to within 2% of
``runs/signoff.csv``. Make ended with status 0.

=====================  ============================  ================  ==============
Design and level       Verdict                       Setup at SS       Hold at FF
=====================  ============================  ================  ==============
Base slice             SIGNOFF PASS, 29 checks       +7.6 ps           +13.0 ps
Base program table     SIGNOFF PASS, 28 checks       +9.5 ps           +13.0 ps
Base top               SIGNOFF PASS, 29 checks       +4.5 ps           +6.2 ps
Base, flat             PASS, func and shift          +1.5 ps           +4.4 ps
ECO slice              SIGNOFF PASS, 31, release     +7.3 ps           +9.5 ps
ECO top                SIGNOFF PASS, 31, release     +4.5 ps           +6.2 ps
ECO, flat              PASS, func and shift          +2.6 ps           +4.7 ps
=====================  ============================  ================  ==============

The ECO netlist is proven equal to the patched RTL by sign-off and by the
equivalence checker, and the ECO's bench run ``test=erratum`` passes on it.
In the same run, the scan shift through every chain and the four-state
reset simulation passed at every level of both designs, the L1.5 hit bound
measured 7 cycles against 8 (37 hits timed), the metrics passed (SLVT
8.7% / 3.9% / 14.6%, 9.8% of the whole design, spare cells aside), and
every planted fault of the project's own checks was refused.

After run 85, in the same clone, ``make handoff`` built 33 views of each
design, whose GDS, LEF and Liberty files equal those that the flow wrote;
``make budgets`` wrote the generated budgets and pin orders of base 1.1
equal to the committed files; and ``make model`` passed the two models of
the ECO design, with the frozen slice's model failing on its listed
erratum, as it must (run record 29, section 4). DRC ran again on further
windows of every level (run record 29, section 5).

3. Open in this release
=======================

* The cause of the padding that section 1 removes is still in the flow:
  the top's clock and global-route stages read the constraints before any
  wire estimate, so the port budgets there count from a reference register
  picked on arrivals without wires. A try that read them again after the
  estimates changed every level's closure and is not taken (run record 28,
  section 3).
* Flat timing passes with +1.5 ps of setup at SS and +4.4 ps of hold at FF
  in base 1.1, and +2.6 ps and +4.7 ps in the ECO design; the worst setup
  path is a fetch input of slice 1.
* The ECO top's configuration has no ``[frozen]`` table: the ECO top is base
  1.1's final top copied unchanged by a make rule, and sign-off refuses a
  start that is the final layout itself (run record 26).
* DRC runs on sampled windows only, and sign-off does not judge rules that
  stock blocks of the kit break too; those markers were not reviewed one by
  one. The kit has no LVS deck, so sign-off traces the metal to the cells'
  pins.
* Every path through a memory macro rests on its typical-only view, so
  those figures are estimates.
* Mutants survive as listed in the verification plan, section 4.2, and the
  cases of the verification plan, section 6, are not run by the bench.
* The integration notes, section 11, list what the chip must still check.
