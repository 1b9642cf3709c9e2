==========================================
Run 60: the stale-fill ECO of the slice
==========================================

1. Result
=========

The late change of the interface specification, section 8.1, was laid into
the routed frozen slice of run 51 by the scripted ECO stage, in a copy of
the checkout. The ECO netlist is proven equal to the patched RTL, 143 cells
change (0.997% of the 14,349 synthesized cells, against the ECO's goal of
2%), and sign-off passes every check that was run on the ECO slice. The top
with the ECO slices was only placed.

===========================  =====================  =====================
Figure                       Frozen slice (run 51)  ECO slice (run 60)
===========================  =====================  =====================
Setup at SS, sign-off        +5.9 ps                +6.4 ps
Hold at FF, sign-off         +9.4 ps                +9.4 ps
Cells added                                         76
Cells removed                                       67
Cells resized or moved                              0
Nets routed again                                   384
Router markers, antennas                            0, 0
===========================  =====================  =====================

2. Patch and method
===================

``eco/rtl.patch`` adds the register ``install_armed`` to the tag sequencer.
It is set at the sequencer's first walk read, which follows ``drain_ack``,
and cleared by ``retire_free``. An install whose handle equals the retiring
handle while it is set writes its tag row with the victim way invalid in
both tag copies; the fill's data and the release of its fill-buffer line
are unchanged, so the waiting fetch is released and replays. Synthesis of
the patched slice gives 48 cells more than the frozen one.

No tool computes the patch, so ``flow/eco_cones.py`` finds it. It simulates
the frozen routed netlist and the patched synthesis with the same random
values on every register output, macro output and input, takes the 89
endpoints whose values differ, and copies each one's fan-in from the patched
netlist until it meets a frozen net with the same values and no wider
support. The stage ``flow/fetch_slice/functional_eco.tcl`` places the new
cells at the mean of their pins with every frozen cell locked (they land at
x 114.5 to 139.7 um, beside the bank-0 tag copy), makes ``install_armed`` a
scan flop in front of its nearest chain neighbour, buffers ``retire_free``
at its port, sweeps the dead cells, repairs timing with every frozen cell and
net held, destroys the changed nets' wires and routes them again, fills and
checks. Smaller patches that kept the frozen handle bits of the tag row (29
and 53 changed cells) differ from the patched synthesis only at a fill-line
index that is never reached, and the equivalence check gave no answer on
them in six runs of 6 to 11 minutes, so the handle bits are copied too.
The first patch reused a frozen net that the random simulation took for
equal but that also read the fill inputs; the equivalence check returned a
counterexample at frame 325, and the support rule above was added.

3. Sign-off of the ECO slice
============================

``signoff/fetch_slice_eco.toml`` includes the slice's locked limits, names
the patched copy's design, and holds a ``[frozen]`` table that starts from
the frozen routed slice and keeps ports, pins, pin order, outline, placement
and clock tree, with the new register and the 67 removed cells as its
exceptions. Its goal ``eco_changed_pct`` counts the changed cells against
the synthesized count (0.997). Its ``[[fault]]`` takes the block out of the
patch, and the erratum case must then fail; it does, at the reuse phase,
with the old program's data.

::

    --only lock,design,bench,frozen,equiv   all pass; bench 15 of 15 with run/test=erratum; frozen 7 of 7
    --only size,goals                       size passes; the locked die-area goal needs placement, not run
    --only faults                           pass
    --only slack,electrical,clocks          all pass; setup +6.4 ps, hold +9.4 ps, skew 13.7 ps

4. Not run
==========

The ECO was made on the slice of run 51. The frozen slice of run 58 was
rebuilt with the open extraction, so its cell names differ and the
``[frozen]`` list of removed cells must be written again from it. Not run
on the ECO slice: coverage, mutants, gate-level simulation, DRC, LVS, IR
drop, the scan shift and four-state reset simulations. The top with the ECO
slices was placed (setup -105 ps at placement) but not routed or signed
off, and flat timing of the ECO design was not run. ``make signoff`` does
not yet build or sign off the ECO design.
