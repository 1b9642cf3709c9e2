=====================================================================
Runs 65 to 69: clean sign-off of the frozen and the ECO design
=====================================================================

1. Result
=========

Run 68 is ``make signoff`` from a fresh clone of commit ``b647616`` in an
empty build folder, with the locked limits beside it. In one call it
rebuilt the frozen design at every level to GDS, laid the stale-fill ECO
into the routed slice, ran the top's timing ECO against the ECO slice, and
signed off all five configurations one at a time, with flat timing, the
metrics, the scan shift and four-state reset simulations, the L1.5 hit
bound and the fault cases of both designs. Four configurations give
SIGNOFF PASS and every project script passes. The ECO top's sign-off
failed: 28 checks passed, and ``size``, ``equiv`` and ``gatesim`` could not
run, because its configuration reads the top's synthesized netlist from
``build/eco/whaleback_l1i/synth.v`` and no rule that ``make signoff`` runs
made that file (only run 66's relayout of the top had written it, in the
folder of run 67). Commit ``5de4426`` makes the ECO top's sign-off wait for
the copy of the frozen top's netlist, since the ECO does not change the
top's RTL. Run 69 then ran the ECO top's whole sign-off again in run 68's
folder at ``5de4426``, with ``--record``: SIGNOFF PASS.

Run 65 did the same for the frozen design alone at ``7f92daf`` and gave
the same figures; runs 66 and 67 built the ECO design first (section 3).
Each whole sign-off ran with ``--record``; the frozen levels' and the ECO
slice's runs left ``runs/signoff.csv`` as committed, and run 69 added the
ECO top's rows (section 5).

The table gives sign-off's figures, in ps where not marked, of run 68 and,
for the ECO top, of run 69. Run 68's failed ECO top run gave the same
slack, IR drop, power, coverage and mutant figures as run 69.

================================  ==============  ==============  ==============  ==============  ==============
Figure                            slice           table           top             ECO slice       ECO top
================================  ==============  ==============  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                     28              28              29              30              31
Worst setup slack, SS             +6.6            +30.9           +3.6            +6.3            +3.3
Worst hold slack, FF              +10.3           +12.1           +7.6            +11.0           +7.8
Static IR drop                    0.28%           0.14%           0.72%           0.28%           0.72%
Power, workload at TT             72.3 mW         23.5 mW         405 mW          72.3 mW         405 mW
Coverage, lines / branches        99.6 / 99.5%    98.5 / 97.3%    98.9 / 98.0%    99.6 / 99.5%    98.9 / 98.0%
Mutants caught, all / control     28/30, 18/20    27/30, 17/20    27/30, 18/20    28/30, 18/20    27/30, 17/20
Clock skew at the registers, SS   13.8            15.1            33.5            13.8            33.5
Run                               68              68              68              68              69
Time of the whole run, cores      50 min, 4       40 min, 4       114 min, 4      32 min, 12      54 min, 14
================================  ==============  ==============  ==============  ==============  ==============

IR drop is the worse rail's: a partition's from ideal supplies at its pins,
the top's from the plan's bump grid. The ECO design's program table is the
frozen one.

2. Runs 65 and 68: every level from a fresh clone
=================================================

Both ran ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=4 FLAT_THREADS=4``
in a fresh clone with the locked limits beside it and an empty build
folder: run 65 at ``7f92daf`` (the frozen design only), run 68 at
``b647616`` (both designs). Every layout stage took minutes; the whole
sign-offs, one at a time, took most of the time, and the other steps ran
beside them. Run 68 was stopped once, right after the frozen top's verdict
(the ECO slice's sign-off had just started and was stopped with it), and
``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12 FLAT_THREADS=4`` went on in
the same folder at the same commit, so that the two ECO sign-offs ran on 12
cores and fitted the session; make redid only what had not ended. The ECO
slice's run on 12 cores wrote the same figures into ``runs/signoff.csv`` as
run 67's on 4. The commits named here carry the trees that runs 68 and 69
ran; the runs' checkouts held them under earlier hashes, before the message
of commit ``74473b0`` was reworded.

=============================  ==========================================================
Step (run 68)                  Result
=============================  ==========================================================
Sign-off, frozen design        SIGNOFF PASS at ``fetch_slice``, ``program_table`` and
                               ``whaleback_l1i``
Sign-off, ECO design           SIGNOFF PASS at ``fetch_slice_eco``; SIGNOFF FAIL at
                               ``whaleback_l1i_eco`` (three checks could not run,
                               section 1), SIGNOFF PASS in run 69
Flat timing, func and shift,   frozen: setup +1.6 ps at SS, hold +5.6 ps at FF;
SS, TT and FF                  ECO: setup +1.7 ps at SS, hold +5.8 ps at FF; every session
                               passes
Metrics                        pass: SLVT 11.0% / 5.1% / 10.5% (10.3% whole), utilization
                               53.2% / 53.4% after the clock tree
Scan shift, every chain        pass at every level of both designs (14 chains at the top)
Four-state reset               pass at every level of both designs
Equivalence of the ECO slice   the equivalence checker: EQUIVALENT to the patched RTL
L1.5 hit bound                 7 cycles, bound 8 (37 uncontended hits timed)
Fault cases                    each planted fault refused: scan (three), reset, flat timing
                               (two inputs) and metrics
=============================  ==========================================================

In the same folder, beside the sign-offs, ``make handoff`` built 33 views
of each design, ``make budgets`` wrote ``doc/generated`` equal to the
committed files, and ``make budgets-fault`` saw the generator refuse its
bad inputs. ``make model`` failed there, since rumur was not installed on
this machine; that run also showed that the models' summary line claimed
the frozen slice's expected failure when the verifier had not run, which
commit ``9158940`` fixes. With rumur installed, ``make model`` at
``9158940`` passed ``retire_eco`` and ``slice_eco`` (1,699,826 and
1,164,412 states), with ``slice_frozen`` failing on its listed erratum.

Run 65 gave the same DEF, netlist and GDS at every frozen level as runs 58
and 64. Run 68's frozen levels were not compared file by file, since the
earlier databases were gone; they record the same sign-off figures (the
three ``--record`` runs left ``runs/signoff.csv`` unchanged), and the
budgets generated from them equal the committed files.

3. The ECO
==========

3.1 The patch and the slice
---------------------------

``eco/rtl.patch`` adds the register ``install_armed`` to the slice's tag
sequencer. It is set at the sequencer's first walk read, which follows
``drain_ack``, and cleared by ``retire_free``. An install whose handle
equals the retiring handle while it is set writes its tag row with the
victim way invalid in both tag copies; the fill's data and the release of
its fill-buffer line are unchanged, so the waiting fetch is answered and a
warp still running cannot hang the retirement. Run record 20 gives the
method: ``flow/eco_cones.py`` finds the changed endpoints by simulating the
frozen routed netlist and the patched synthesis, and copies their fan-in
cones; ``flow/fetch_slice/functional_eco.tcl`` places, scans, routes, fills
and checks them on the frozen routed database.

On the frozen slice (runs 58 and 65 give the same database, and run 68
the same figures) the stage placed 74 cells from the patch between x 114.5
and 139.7 um and y 1.4 and 67.5 um, beside the bank-0 tag copy, buffered
``retire_free`` at its port, shifted ``install_armed`` into chain 0 in
front of its nearest neighbour, swept 67 cells, and routed 205 changed nets
(128 of them routed before) with no router marker. The timing repair
changed nothing. The cells removed are the same 67 names as on run 51's
slice; ``flow/eco_frozen.py`` writes them into the ``[frozen]`` exceptions
of ``signoff/fetch_slice_eco.toml`` from the patch, and the ECO slice's
sign-off checks the list first.

=============================  ==================  ==================
Figure                         Frozen slice        ECO slice
=============================  ==================  ==================
Setup at SS, sign-off          +6.6 ps             +6.3 ps
Hold at FF, sign-off           +10.3 ps            +11.0 ps
Setup at SS, the flow's timer  +2.9 ps             +2.9 ps
Cells added / removed          n/a                 76 / 67
Cells resized or moved         n/a                 0 / 0
Share of the synthesized cells n/a                 0.997% (goal: 2%)
Nets routed again              n/a                 387 (sign-off's count)
IR drop, worse rail            0.28%               0.28%
Power, workload at TT          72.3 mW             72.3 mW
Registers                      4,117               4,118
Scan chain 0 / 1               2,058 / 2,059       2,059 / 2,059
=============================  ==================  ==================

3.2 Proofs and tests
--------------------

* Equivalence: sign-off's ``equiv`` and ``rtl`` checks pass on the ECO
  netlist against the patched RTL, and the equivalence checker reports
  EQUIVALENT (``make eco-equiv-fetch_slice``).
* Bench: the ECO configuration's bench runs the eleven runs of the frozen
  bench and ``test=erratum``, 15 of 15 items passed on the patched RTL, and
  the gate-level runs of the ECO netlist (``gatesim``, 24 items) pass. The
  ``[[fault]]`` that takes the block out of the patch makes
  ``test=erratum`` fail, as it must.
* Coverage on the patched RTL: 99.6% of lines, 99.5% of branches; mutants:
  28 of 30 and 18 of 20 (sign-off's default draw), the same bars as the
  frozen slice.
* ``make model``: ``retire_eco`` and ``slice_eco`` pass (1,699,826 and
  1,164,412 states), and ``slice_frozen`` fails with its listed erratum.
* Scan shift and four-state reset on the ECO netlists (``make
  eco-scan-shift eco-reset-x``) pass: 2 chains in the slice, 14 at the
  top; the slice's outputs are known from cycle 16, the top's from cycle 16
  to 1464.

3.3 The top with the ECO slices
-------------------------------

Run 66 laid the top out again from its floorplan against the ECO slice's
views (the earlier plan). Its placement read -51.9 ps of setup against the
frozen top's +8.2 ps, and after repair at global route -31.3 ps against
+0.4 ps, on fetch inputs into slice 2: the top's clock tree had come out
with its reference register 565 ps after the clock pin at SS, against
483 ps in the frozen top, and 6,878 hold buffers against 4,254. It was
stopped there.

Run 67 then built the ECO design in a second build folder from copies of
run 58's databases, and run 68 repeated it from the RTL in its own: both
give the same figures below (the flow's timer in the ECO stage and the
top's timing ECO, sign-off's in section 1, flat timing in section 3.4).

The ECO leaves the slice's abstract unchanged (its LEF is byte for byte the
frozen one; only the timing views and the arrival table change, by less
than 0.3 ps). The top with the ECO slices is therefore the frozen top's
routed database, with its timing ECO run again against the ECO slice's
views. The make rule compares the two LEFs and stops if they differ.

=============================  ==================  ==================
Timing ECO, the flow's timer   Frozen top          ECO top
=============================  ==================  ==================
Routed, setup SS / hold FF     -5.0 / -4.3 ps      -15.0 / -4.1 ps
After the clock balance        -20.8 / -3.8 ps     -30.8 / -3.5 ps
Repaired                       +4.2 / +7.9 ps      +4.0 / +8.1 ps
Extracted                      +5.3 / +7.9 ps      +5.3 / +8.1 ps
=============================  ==================  ==================

The balance chose the same leaf buffer for every partition as in the frozen
top. Against the frozen top's final database the ECO top differs in about
1,100 resized cells, 280 moved and 14 hold buffers added or removed, so its
``[frozen]`` table keeps ports, pins, pin order and outline only.

In run 69 the ECO top gives SIGNOFF PASS with 31 checks passed: setup +3.3 ps
at SS, hold +7.8 ps at FF, the worse rail's IR drop 0.72% from the bumps,
and 405 mW for the workload at TT (section 1). Its bench, coverage and
mutants are those of the top's RTL with the patched slices: 98.9 / 98.0% of lines
and branches, 27/30, 17/20 mutants caught.

3.4 Flat timing of the ECO design
---------------------------------

``make eco-flat-timing`` times the ECO top with the four ECO slices and the
frozen program table, flat, against the mean of every register:

::

    timing: flat func_slow, setup 1.7 ps (tns 0.0 ps, 0 failing), hold 29.4 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat func_typical, setup 82.2 ps (tns 0.0 ps, 0 failing), hold 18.6 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat func_fast, setup 125.2 ps (tns 0.0 ps, 0 failing), hold 5.8 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat shift_slow, setup 5339.1 ps (tns 0.0 ps, 0 failing), hold 29.4 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat shift_typical, setup 5530.3 ps (tns 0.0 ps, 0 failing), hold 18.6 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat shift_fast, setup 5606.7 ps (tns 0.0 ps, 0 failing), hold 5.8 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    flat-timing: PASS

The flat mean at SS is 398.8 ps (top 398.6, program table 397.7, slices
397.2 to 400.2) and at FF 266.0 ps; the top's own reference register lies
0.4 ps after the flat one at SS and 1.0 ps after it at FF.

4. Hand-off
===========

``make handoff`` wrote 33 views of each design from run 68's databases
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC
of each mode, for each level). The top's GDS equals the flow's own. Each
corner's Liberty view is written in a session with that corner alone and
without the constraints' driving cells: the first entry of the ECO slice's
clock-to-output table for ``fetch_rsp_data[0]`` reads 174 ps in the fast
view, against 216 ps at TT and 294 ps at SS. ``make budgets`` wrote
``doc/generated`` again, equal to the committed files (4,117 slice
registers and 2,981 in the program table; memories and clock gates are not
counted).

5. Release bars
===============

The runs above recorded their figures (``--record``). ``runs/signoff.csv``
now holds the ECO top's rows from run 69 (15 figures); the other configurations'
rows were unchanged by runs 68 and 69. From commit ``274a3ea`` on, ``make signoff``
judges the two ECO configurations with ``signoff run --release`` against the
committed file, and ``make eco-record`` renews their rows; before it, a
separate ``make release`` would have added two more whole sign-offs, which
with the five of ``make signoff`` do not fit one working session.

The release bars have not run yet: the release commit's own ``make
signoff`` from a fresh clone is still to run, and release 1.0 is recorded
only after it.

6. Not run, and what differs from the issue
===========================================

* Whole sign-offs ran one at a time in runs 65 and 68. Run 67's ECO slice
  sign-off overlapped run 65's slice and program table sign-offs.
* ``make signoff`` with the release bars on the ECO configurations has not
  run.
* The ECO top's passing sign-off (run 69) ran after ``make signoff`` had
  ended, at ``5de4426``, in run 68's folder; no single ``make signoff``
  from a fresh clone has yet given SIGNOFF PASS at all five
  configurations.
* DRC runs on sign-off's sample of windows (52 of 260 in the slice).
* The ECO was not tried on spare cells; it places new cells in the free
  rows beside the tag write-enable logic, as the plan says.
* The L1.5 hit bound was measured on the frozen RTL only. The ECO changes
  only the slices' tag write enables, inside the slice, and the bound is
  measured from a slice's miss port to its fill port, outside it; this is
  reasoning, not a run.
