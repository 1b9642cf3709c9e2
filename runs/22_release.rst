=============================================
Run 70: release 1.0 from a fresh clone
=============================================

1. Result
=========

Run 70 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh clone of commit
``dd85b6a`` in an empty build folder, with the locked limits beside the
clone. In one call, without a stop, it rebuilt the frozen design at every
level to GDS, laid the stale-fill ECO into the routed slice, ran the top's
timing ECO against the ECO slice, and ran the five whole sign-offs one at a
time: the three frozen levels with ``--record`` and the two ECO
configurations with ``--release``. Make ended with status 0. Every
configuration gives SIGNOFF PASS, and every project script passes.

A first start of the same run in a clone without the locked limits beside
it was stopped during the program table's sign-off, since the slice's
``lock`` check had had nothing to compare; the folder was emptied and the
run started again.

The table gives sign-off's figures, in ps where not marked.

================================  ==============  ==============  ==============  ==============  ==============
Figure                            slice           table           top             ECO slice       ECO top
================================  ==============  ==============  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                     28              28              29              31              32
Release bars                      not asked       not asked       not asked       pass            pass
Worst setup slack, SS             +6.6            +30.9           +3.6            +6.3            +3.3
Worst hold slack, FF              +10.3           +12.1           +7.6            +11.0           +7.8
Static IR drop, worse rail        0.28%           0.14%           0.72%           0.28%           0.72%
Power, workload at TT             72.3 mW         23.5 mW         405 mW          72.3 mW         405 mW
Coverage, lines / branches        99.6 / 99.5%    98.5 / 97.3%    98.9 / 98.0%    99.6 / 99.5%    98.9 / 98.0%
Mutants caught, all / control     28/30, 18/20    27/30, 17/20    27/30, 18/20    28/30, 18/20    27/30, 17/20
Time of the whole sign-off        25 min          18 min          48 min          18 min          50 min
================================  ==============  ==============  ==============  ==============  ==============

IR drop of a partition is from ideal supplies at its pins, the top's from
the plan's bump grid. Times are the last check's end on 12 cores, with the
layout steps of the next level running beside the frozen sign-offs.

2. Against runs 68 and 69
=========================

Every level's synthesized netlist, final DEF and GDS, of both designs,
equals run 68's byte for byte, and so do the sign-off figures of the
frozen levels and the ECO slice. The three ``--record`` runs left ``runs/signoff.csv`` unchanged. The
ECO slice's record check passed 17 of 17 items under the release bars,
every recorded figure within 2% of the committed row, and the ``[frozen]`` check gave 76 cells
added, 67 removed, none resized or moved, and 387 nets routed again.

=============================  ==========================================================
Step (run 70)                  Result
=============================  ==========================================================
Flat timing, func and shift,   frozen: setup +1.6 ps at SS, hold +5.6 ps at FF;
SS, TT and FF                  ECO: setup +1.7 ps at SS, hold +5.8 ps at FF; every session
                               passes
Metrics                        pass: SLVT 11.0% / 5.1% / 10.5% (10.3% whole), utilization
                               53.2% / 53.4% after the clock tree, 56.7% / 55.3% routed
Scan shift, every chain        pass at every level of both designs (14 chains at the top)
Four-state reset               pass at every level of both designs
Equivalence of the ECO slice   the equivalence checker: EQUIVALENT to the patched RTL
L1.5 hit bound                 7 cycles, bound 8 (37 uncontended hits timed), frozen RTL
Fault cases                    each planted fault refused: scan (three), reset, flat timing
                               (two inputs) and metrics
=============================  ==========================================================

In the same folder, after the ECO slice's sign-off, ``make handoff`` built
33 views of each design in 10 minutes on two cores, ``make budgets`` wrote
``doc/generated`` equal to the committed files, ``make budgets-fault`` saw
the generator refuse its bad inputs, and ``make model`` passed
``retire_eco`` and ``slice_eco`` (1,699,826 and 1,164,412 states), with
``slice_frozen`` failing on its listed erratum.

3. Not run
==========

* DRC ran on sign-off's sample of windows only (36 of 90 in the program
  table), and its 16 unjudged rules were not reviewed.
* The L1.5 hit bound ran on the frozen RTL only in this run.
* Mutants 17 and 28 of the slice survive in both designs, as in runs 68
  and 69.
* CI was not run on this commit in this record; the landing's CI runs it.
