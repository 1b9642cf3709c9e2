======================================================
Runs 77 to 79: sign-off of base 1.1 and its ECO design
======================================================

1. Result
=========

Base 1.1 (run record 24) and its metal-only ECO design (run record 25) were
signed off in this checkout's build folder, one whole sign-off at a time,
the partitions with ``--record`` and the ECO configurations with
``--record`` (``make eco-record``). These are not the release run: release
1.1 is ``make signoff`` from a fresh clone of its commit, which has not run.
The table gives sign-off's figures, in ps where not marked.

================================  ==============  ==============  ==============  ==============  ==============
Figure                            Slice (77)      Table (77)      Top (79)        ECO slice (79)  ECO top (79)
================================  ==============  ==============  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    FAIL, 4 checks
Checks passed                     29              28              29              30              27
Worst setup slack, SS             +7.6            +9.5            +4.5            +7.3            +4.5
Worst hold slack, FF              +13.0           +13.0           +6.2            +9.5            +6.2
Static IR drop, worse rail        0.36%           0.14%           0.72%           0.36%           0.72%
Power, workload at TT             72.3 mW         23.5 mW         405 mW          72.3 mW         405 mW
Coverage, lines / branches        99.6 / 99.5%    98.5 / 97.3%    98.9 / 98.0%    99.6 / 99.5%    98.9 / 98.0%
Mutants caught, all / control     29/30, 18/20    27/30, 17/20    27/30, 18/20    29/30, 18/20    27/30, 17/20
Cells changed by the ECO                                                          0 of 14,376
Time of the whole sign-off        about 50 min    about 25 min    about 44 min    about 28 min    about 50 min
================================  ==============  ==============  ==============  ==============  ==============

IR drop of a partition is from ideal supplies at its pins, the top's from
the plan's bump grid. Release 1.0's figures are in run record 22. Times are
the last check's end, the partitions' on six or twelve cores with layout
runs beside them, and the slice's 14,376 synthesized cells are those of the
patched synthesis.

The ECO slice's ``[frozen]`` check, against base 1.1's routed slice, found
no change to its base layers (fill included), ports, pins, pin order,
outline or clock tree: 0 cells added, removed, resized or moved, and 151
nets routed again, so ``eco_changed_pct`` is 0.0 against the goal of 2%.
Sign-off's equivalence and RTL checks passed on the ECO netlist, whose arm
register is a spare register under its spare name, and its fault case
(the patch without the block) failed ``test=erratum`` as it must.

The ECO top's whole sign-off (run 79) failed four checks for errors of
its configuration, not of the layout:

::

    ERROR frozen       error run: frozen.start is the final layout itself
    ERROR power        error run: macro.report: there is no file build/signoff/fetch_slice_eco.full/report.json
    ERROR ir           (the same)
    ERROR levels       (the same)

The top of the ECO design is base 1.1's final top, copied unchanged, so its
``[frozen]`` table compared the layout with itself, which sign-off refuses;
the table is gone, and the make rule that copies the top stands for it. The
record runs of the ECO configurations wrote into a folder of their own, so
the ECO top found no report of the ECO slice; they now write where the
release runs do. Power, IR drop and levels were then run alone on the same
layout (``--only power,ir,levels``): all three passed (405 mW, 0.72% of IR drop on the worse rail). The other 27 checks had
passed in the whole run, so the ECO top has no whole SIGNOFF PASS in this
checkout yet.

2. The top's slew
=================

The first sign-off of run 77's top failed one item:

::

    FAIL  electrical   11 of 13 items passed, 417 s
            fail slew/func/SS: 10 pins over; worst _26337_/A2 0.3875 ns (at most 0.32)

The top repairs slew and load at placement only, since repair on global
routes once buffered 18,941 nets (``flow/whaleback_l1i/setup.tcl``). Run 77's
routed top left six nets over the kit's 320 ps limit at SS: ring-domain
register outputs and L1.5 read data on long wires. A first fix ran the
same repair on the routed top before its timing ECO (run 79, stopped): on
its own estimate of the wires it found 290 nets over the limit, buffered
4,289 nets and lost 148 ps of setup. The timing ECO now takes the pins over
the limit on the extracted wires and gives each driver the next larger size
of its kind and flavor, for up to four rounds, at a level that skips the
repair on global routes.

Run 79 ran the top's timing ECO again on run 77's routed top with this
step. It sized four drivers up (a ring-domain register, two buffers and an
``AO32``) and left no pin over the limit, with the top's setup and hold at
the flow's extraction unchanged (+4.8 ps and +6.6 ps). The second sign-off
of the top passed every check.

3. Project checks
=================

The project's own checks ran on the same databases, with the results
below.

==================================  ===================================  ===================================
Check                               Base 1.1                             ECO design 1.1
==================================  ===================================  ===================================
Flat timing, func, SS / FF          **miss**: setup -12.8 ps (547        **miss**: setup -5.0 ps (105
                                    paths), hold +4.4 ps (run 79);       paths), hold +4.7 ps (run 79);
                                    +2.2 ps and +4.6 ps in run 77        -7.5 ps in run 77, -4.5 ps in 78
Flat timing, shift, SS / FF         pass                                 pass
Scan shift, every chain             pass, 14 chains at the top           pass
Four-state reset                    pass at every level                  pass at the slice and the top
L1.5 hit bound                      7 cycles of 8 (37 hits timed)        7 cycles of 8 (37 hits timed)
Floorplan check                     pass at every level, spare rules     no cell changes
                                    included
Metrics                             pass: SLVT 8.7% / 3.9% / 14.1%       not counted
                                    (9.7% whole), 1,131 spare cells
Equivalence checker, ECO slice                                           EQUIVALENT to the patched RTL
==================================  ===================================  ===================================

Flat timing counts the port budgets from the register nearest the mean
clock arrival, as sign-off's helper picks it. In run 77 that register lay
in slice 2; after run 79's four resized cells it lies in slice 3, and in the
ECO design in slice 0. Slice 2's fetch response outputs then share only
part of the reference's clock path, and the 5% OCV derates on both clock
paths cost more than the clock reconvergence credit gives back:

::

    u_slice2/u_response.g_port_data[1].data[113]$_DFF_P_ to fetch_rsp_data[1265]
      launch clock 453.3 ps (late), capture 390.0 ps (early), credit 15.9 ps
      slice: register, inverter, port buffer   115.4 ps
      top:   port buffer, three hold buffers   133.0 ps
      slack -12.8 ps

The top's hold buffers on these outputs come from its timing ECO, which
times hold against its own reference register. Flat hold at FF is worst on
fetch request inputs (+4.4 ps), and no output path is among the reported
worst, so part of that padding can likely go; this was reasoned from the
reports and not tried. It needs a change to the top's repair and so a new
base.

The floorplan check's first spare rule (every cell within 10 um of its
group's mean place) failed on run 77's clock-stage databases, where the
clock stage's repair had moved the slice's ``tag_west`` register 11.3 um
and the top's ``spread6`` register 12.2 um. The spare registers are left
free for the tree builder, so the rule now gives them 15 um from the mean
of the group's other cells, which keep the 10 um bound.

4. Not run
==========

* ``make signoff`` from a fresh clone of the release commit, the release
  bars (``--release``) on the ECO configurations, ``make handoff`` and
  ``make model``.
* DRC with further seeds on the released layouts.
* The whole ``.ci/run`` was not run by hand on these commits; the
  landing's CI runs it.
