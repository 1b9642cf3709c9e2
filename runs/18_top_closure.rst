========================================================
Runs 55 to 57: top IR drop, timer correlation, flat mean
========================================================

1. Result
=========

Runs 55 to 57 rebuilt the top from its floorplan against run 51's
partitions, in a copy of the checkout, each with one more change of the
flow. Run 57 passes sign-off's slack and IR checks at the top, and the flow's
timer now agrees with sign-off's within 0.3 ps. Flat timing against the mean
of every register still misses setup at SS by 1.8 ps on the slices' fetch
inputs.

The table gives the figures of each run in ps. "Flow" is the router's timer
after the timing ECO, "sign-off" the ``--only slack`` and ``--only power,ir``
runs on the same database.

=================================  ==============  ==============  ==============  ==============
Figure                             Run 53          Run 55          Run 56          Run 57
=================================  ==============  ==============  ==============  ==============
Setup at SS, flow / sign-off       n/a / +8.5      +2.5 / +6.7     +4.3 / +4.1     +2.2 / +2.5
Hold at FF, flow / sign-off        n/a / +1.1      +1.9 / -0.3     -0.2 / -0.3     +0.8 / +0.7
Static IR drop, VDD / VSS          2.18% / 2.91%   not run         not run         2.18% / 2.25%
Flat mean minus top mean, SS / FF  -8.1 / -3.2     -1.8 / +3.6     -0.0 / +4.5     -0.8 / +4.2
Flat setup at SS / hold at FF      -14.4 / +0.5    not run         not run         -1.8 / +4.5
=================================  ==============  ==============  ==============  ==============

Run 53's own flow figures were not kept; its record gives the flow about
3 ps more setup and 4 ps more hold than sign-off. The flat mean rows of
runs 55 to 57 are the timing ECO's estimate before
(runs 55, 56) and after (run 57) the clock balance; the flat timing run of
run 57 measured the flat mean 1.4 ps after the top's at SS and 5.1 ps after
it at FF.

2. Static IR drop on VSS
========================

Run 53 dropped 2.91% on VSS at ``clkbuf_5_4_0_clk`` (408.78, 196.02) and
2.18% on VDD. The voltage map showed a single row rail at 20 mV, with the
rails beside it under 1 mV. That rail, the VSS rail of the first row above
the L1.5 data macros (their top edge is at 194.976 um), touched no M5 strap:
the core grid stops its straps at each memory's 1 um keep-out (195.976 um)
and trims them to the first rail of their own net beyond it. The VDD rail at
196.29 um lies beyond the keep-out with room for its via, so VDD straps came
down to it, while the VSS rail at 196.02 um did not, and the VSS straps began
at the next VSS rail, 196.56 um. The rail was fed only along M1 and M2 from
the pin channels, up to 36.7 um away. This is why VSS read 0.7 points worse
than VDD on the same grid.

The memories' grid now keeps 0.5 um above and below each macro, so the core
straps reach the first rail. A stage gate checks that every point of every
rail lies within 3 um of an M5 strap of its net. On run 53's database it
fails as it should:

::

    FLOW FAULT: VSS rail at y 196.020 um, x 315.522 to 611.280 um, lies 36.72 um from its nearest M5 strap
    FLOW FAULT: VSS rail at y 196.020 um, x 104.868 to 296.784 um, lies 35.64 um from its nearest M5 strap
    FLOW FAULT: VDD rail at y 152.010 um, x 287.172 to 325.134 um, lies 9.72 um from its nearest M5 strap

On the new floorplan every rail of the top lies within 2.1 um of a strap,
and those of the partitions within 1.2 um. Run 57 drops 2.25% on VSS and
2.18% on VDD; the worst point of both rails is now at a slice's supply pins.

3. Timer correlation
====================

Run 53's flow read 3 ps more setup and 4 ps more hold than sign-off. Two
causes were found.

* The router's own extraction gives the cuts no resistance and read about
  6% more capacitance on the clock nets than sign-off's extraction, which
  runs the open extractor with the kit's via resistances
  (``clknet_1_0_0_clk``: 20.65 fF against 19.45 fF). The same open
  extraction, run on the flow's DEF, gave sign-off's figures exactly.
  The routed and final stages are now extracted that way (run 56).
* The timing ECO read its constraints before the parasitics, so the port
  budgets' reference register was picked from unextracted arrivals. It now
  reads the wires first, as the flat timing does (run 56).

With both, the flow and sign-off agree within 0.3 ps (run 56: +4.3 / +4.1 ps
of setup, -0.2 / -0.3 ps of hold). The top's timing ECO then keeps only 2 ps
of setup and 3 ps of hold in hand instead of 5 and 8 (run 57), which was
needed because the fetch inputs' window is narrow (section 5).

4. Clock balance and the flat mean
==================================

The top's constraints count the port budgets from the register nearest the
mean arrival of the top's own registers, while the cores see the mean of
every register, the partitions' included. In run 53 the top's registers
arrived 8.1 ps after the flat mean at SS and 3.2 ps after it at FF. The
partitions' clock pins each hang on a leaf buffer of their own. The timing
ECO now chooses that buffer's cell (and, where it helps, a second buffer in
front) so that the flat mean, computed from each partition's pin arrival
and its own registers' mean arrival behind the pin (written with its
views), meets the top's mean at both corners. The choice is made on the
routed database with extracted wires, since the clock-stage estimates were
off by up to 10 ps:

::

    Partition          Leaf buffer before     After                   Slow (ps)        Fast (ps)
    u_program_table    BUFx6f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL    +2.8 >   +2.8   +6.5 >   +6.5
    u_slice0           BUFx4f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL    -4.2 >   -5.7   -2.6 >   -3.1
    u_slice1           BUFx4f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL    -1.7 >   -3.1   +6.7 >   +6.1
    u_slice2           BUFx4f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL    +2.6 >   +1.2   +5.4 >   +4.8
    u_slice3           BUFx6f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL    +1.1 >   +1.1  +11.1 >  +11.1
    flat mean                                                        -0.0 >   -0.8   +4.5 >   +4.2

The partitions' registers lie later against the top's at FF than at SS,
because their own trees scale more from FF to SS than the top's does. A
buffer moves both corners the same way, so the flat mean cannot meet the
top's at both at once; the balance leaves it within 4.2 ps. The mean arrival
of each level (flat timing of run 57, SS and FF) is given below, in ps.

==================  ==========  ==========
Registers           SS          FF
==================  ==========  ==========
top                 390.1       260.9
program table       395.2       268.4
slice 0             387.6       259.2
slice 1             389.6       268.1
slice 2             393.7       266.7
slice 3             393.9       273.2
all                 391.5       266.0
==================  ==========  ==========

5. The fetch inputs' window
===========================

Flat timing of run 57 misses setup at SS by up to 1.8 ps on 29 endpoints,
all paths from fetch request inputs into the slices' skid registers; hold at
FF passes with 4.5 ps. The top's own sign-off passes the same paths with
+2.5 ps of setup and +0.7 ps of hold. One such path at SS:

::

                      422.6  422.6   clock network delay (propagated)
                      578.0 1000.6 v input external delay
     1    0.8   15.6   39.7 1042.3 v input18252/Y (BUFx4_ASAP7_75t_R)
     1    1.2    9.3   18.7 1061.1 v eco_hold34075/Y (BUFx3_ASAP7_75t_SL)
     1    1.1   16.2   39.8 1100.9 v u_slice3/hold4856/Y (BUFx4_ASAP7_75t_R)
     1    1.3   16.5   42.6 1143.5 v u_slice3/hold4857/Y (BUFx4_ASAP7_75t_R)
     2    3.0   19.0   29.7 1173.2 v u_slice3/input2269/Y (BUFx2_ASAP7_75t_L)
     1    0.6   10.8   32.2 1205.3 v u_slice3/hold7604/Y (BUFx2_ASAP7_75t_R)
                      362.3 1250.3   clock network delay (propagated)
                        0.0 1223.3   clock reconvergence pessimism
                              -1.8   slack (VIOLATED)

The same path is bound by hold at FF, which is why it carries hold buffers
at both levels. A port path gets no clock reconvergence credit against its
reference register, so the early and late spread of the whole clock path
(60 ps at SS, 390 ps of insertion delay under 5% derates) counts against
both setup and hold. This leaves a window of about 4 ps between setup at SS
and hold at FF, in which the top's view and the flat view differ by about
4 ps (the 1.4 ps later flat reference at SS, and about 3 ps between the
slice's timing view and its flat netlist). Moving the partitions' clocks
moves the flat reference with them and does not widen the window. Closing
it needs less insertion delay on the way to the slices' port registers,
which is a change of the top's clock tree that was not made in this run.

6. Not run
==========

Runs 55 and 56 ran no IR or flat timing. None of these runs ran DRC, LVS or
the rest of sign-off; they were judged by ``--only slack`` and
``--only power,ir``. The partitions were those of run 51, extracted by the
router's own extraction; the clean run that follows rebuilds them with the
open extraction.
