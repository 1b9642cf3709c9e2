=============================================
Run 85: release 1.1 from a fresh clone
=============================================

1. Result
=========

Run 85 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh clone of commit
``6037576`` in an empty build folder, with the locked limits beside the
clone. In one call, without a stop, it rebuilt base 1.1 at every level from
the RTL to GDS, laid the stale-fill ECO into the routed slice in metal
alone, copied base 1.1's top as the ECO design's top, and ran the five
whole sign-offs one at a time: the three base levels with ``--record`` and
the two ECO configurations with ``--release``. Make ended with status 0
after 69 minutes. Every configuration gives SIGNOFF PASS, and every project
script passes.

The table gives sign-off's figures, in ps where not marked.

================================  ==============  ==============  ==============  ==============  ==============
Figure                            slice           table           top             ECO slice       ECO top
================================  ==============  ==============  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                     29              28              29              31              31
Release bars                      not asked       not asked       not asked       pass            pass
Worst setup slack, SS             +7.6            +9.5            +4.5            +7.3            +4.5
Worst hold slack, FF              +13.0           +13.0           +6.2            +9.5            +6.2
Static IR drop, worse rail        0.36%           0.14%           0.72%           0.36%           0.72%
Power, workload at TT             72.3 mW         23.5 mW         405 mW          72.3 mW         405 mW
Standard-cell area                3,141 um2       2,032 um2       4,954 um2       3,141 um2       4,954 um2
Coverage, lines / branches        99.6 / 99.5%    98.5 / 97.3%    98.9 / 98.0%    99.6 / 99.5%    98.9 / 98.0%
Mutants caught, all / control     29/30, 18/20    27/30, 17/20    27/30, 18/20    29/30, 18/20    27/30, 17/20
Last check's end                  8 min           6 min           20 min          9 min           19 min
================================  ==============  ==============  ==============  ==============  ==============

IR drop of a partition is from ideal supplies at its pins, the top's from
the plan's bump grid. The ECO top is not held to a ``[frozen]`` table
(run record 26), and its ``record`` check, under the release bars, found
every recorded figure within 2% of the rows that run 84 wrote. The ECO
slice's ``[frozen]`` check found no change to its base layers (fill
included), ports, pins, pin order, outline or clock tree, and its goal
``eco_changed_pct`` is 0 against 2. Its ``faults`` check saw the patch
without the block fail ``test=erratum``.

2. Against runs 82 and 83
=========================

The final DEF of the slice and the program table equals run 82's, and the
top's equals run 83's, byte for byte, although run 83 ran the top's timing
ECO on four threads and run 85 on six. The ECO slice's DEF equals run 82's.
The base levels' ``--record`` runs changed only the base top's rows of
``runs/signoff.csv`` (cell area 5,137 to 4,954 um2, power 405.42 to
405.25 mW, wire length 963,482 to 962,594 um), as run 84 had for the ECO
top; those rows are committed after the release commit.

3. Project checks
=================

=============================  ============================================  ============================================
Check                          Base 1.1                                      ECO design 1.1
=============================  ============================================  ============================================
Flat timing, func, SS / TT /   setup +1.5 / +89.8 / +132.3 ps, hold +31.8 /  setup +2.6 / +89.8 / +132.6 ps, hold +31.8 /
FF                             +20.4 / +4.4 ps; PASS                         +20.4 / +4.7 ps; PASS
Flat timing, shift             PASS (hold +4.4 ps at FF)                     PASS (hold +4.7 ps at FF)
Scan shift, every chain        pass at every level (14 chains at the top)    pass at the slice and the top
Four-state reset               pass at every level                           pass at the slice and the top
L1.5 hit bound                 7 cycles of 8 (37 hits timed)                 7 cycles of 8 (37 hits timed)
Metrics                        pass: SLVT 8.7% / 3.9% / 14.6% (9.8% whole),  not counted
                               1,131 spare cells apart
Equivalence checker            not run; sign-off's check proves each level   EQUIVALENT, ECO slice against the patched
                                                                             RTL
Floorplan check, after the     pass at every level, with 5 / 3 / 16 spare    no cell changes
run on its clock-stage         groups of 145 / 87 / 464 cells
databases
Fault cases                    scan shift, reset, flat timing and metrics    (the same run)
                               each refused their planted faults
=============================  ============================================  ============================================

4. Hand-off, budgets and models
===============================

After run 85, in the same clone:

* ``make handoff`` built 33 views of each design. The top's GDS of each
  design equals the one that the flow wrote; each partition's GDS, LEF and
  three Liberty views equal those that the top was laid out against; and
  the ECO slice's LEF equals the base slice's.
* ``make budgets`` wrote the generated budgets and pin orders of base 1.1
  equal, byte for byte, to the committed files in ``doc/generated``.
  ``BUDGET_DESIGN=eco`` wrote the same pins and budgets, and other names
  for the slice's reference registers at the same arrivals (182.7 ps at SS,
  137.3 ps at TT against 137.2, 112.7 ps at FF). ``make budgets-fault``
  refused its case.
* ``make model`` first failed its three models because the new machine had
  no ``rumur``; after it was installed from the distribution's package, the
  two models of the ECO design passed (1,699,826 and 1,164,412 states) and
  the frozen slice's model failed with its listed erratum, as it must.
* ``make pictures-routed`` drew the top's routed layout again
  (``doc/images/whaleback_l1i_route.png``); the partitions' pictures came out
  equal to the committed ones.

5. DRC on further windows
=========================

Sign-off's DRC group draws a sample of each die's windows of about 10 um;
``--seed`` draws others. On run 85's layouts it ran again alone
(``--only drc``) with further seeds. Which windows a draw took was read
from the clip of each window's stream, mapped onto the die's grid of
windows.

==============  =============  =====================  ==================  ==========================  ===============
Level           Windows        Draws (seeds)          Windows per draw    Covered together            Markers judged
==============  =============  =====================  ==================  ==========================  ===============
fetch_slice     260            5 (first, 2 to 5)      52                  107 (41%)                   0
program_table   90             5 (first, 2 to 5)      36                  64 (71%)                    0
whaleback_l1i   1,922          5 (first, 2 to 5)      385                 908 (47%)                   0
ECO slice       260            3 (first, 2, 3)        52                  88 (34%)                    0
==============  =============  =====================  ==================  ==========================  ===============

"First" is the draw of run 85's whole sign-off. Every draw passed with no
marker in the judged rules. The draws overlap: 11 of the slice's windows,
12 of the table's and 109 of the top's were in every draw. With the
same seeds the ECO slice drew the same windows as the base slice, and
whether they hold the wires that the ECO routed again was not read. The
markers of the rules that stock blocks break too (11 or 12 rules in a
partition, 16 at the top; 436,567 to 454,537 at the top a draw) were
counted by sign-off and not reviewed one by one.

The places were read by ``flow/drc_windows.py`` (run with KLayout's
Python module on the sign-off folders), which reports and judges nothing:
each draw's 385 windows at the top fell on 385 distinct places, 52 of 52 in
a slice and 36 of 36 in the table. Given a wrong grid for the slice (5 x 2
windows), it reported 52 windows on 7 places and ended with status 1.

6. CI
=====

``.ci/run`` passed from a fresh clone of commit ``72aa0aa`` (the record of
this run), with ``CI=true`` and an empty HOME, while nothing else ran on the
machine: 18 passed, 0 failed, in 6 min 26 s against the 20 minutes that it
aims at. The top's mutants set its length (384 s), beside the three benches
with coverage (307 to 311 s) and the two flow lanes, whose longest steps were
the early runs of the slice (105 s), the program table (75 s) and the top
(72 s). Run record 27 gives the order of the steps.
