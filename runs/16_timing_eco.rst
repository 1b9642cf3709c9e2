==================================
Runs 46 to 50: timing ECO stage
==================================

1. Result
=========

Every level now ends with a timing ECO on its routed database. With it, the
top's slack check in sign-off passes for the first time: setup +0.2 ps at SS
and hold +5.8 ps at FF, against +4.5 and -0.4 ps in run 44. The program
table's scan stitch no longer leaves a second driver on ``scan_out``, and its
structure check passes. Flat timing across the levels (run 50) meets hold
(+5.7 ps at FF) and misses setup by 2.1 ps on ten ``fetch_rsp_data``
outputs of ``u_slice0``.

2. Cause and fix
================

Sign-off read the top's routed slack worse than the router did, by 2 to 3 ps
for setup at SS and about 4 ps for hold at FF (runs 47 and 48). The clock
paths differ by about 2% between the two timers, on the top's registers
(460 against 470 ps at SS) as on the partitions' clock pins. The paths from
the fetch input ports into the slices have almost no room between the two:
the slices' pins take the clock 230 ps (SS) and 72 ps (FF) before the
mean of the top's registers, which the input budgets count from, while the
slice's own hold time at these pins is about 80 ps at FF. A hold buffer on
such a path costs two to three times its fast-corner delay in setup at the
slow corner, and the router's hold repair at global route gave up on twelve
of them ("endpoints that miss hold take setup slack").

The stage, ``flow/timing_eco.tcl``, runs after detailed routing on the
extracted wires of the routed layout, with the unchanged cells held in
place:

1. It repairs setup to a floor (5 ps at the top, 3 ps in the partitions) and
   hold to a margin (8 ps at the top, 10 ps in the partitions).
2. At each endpoint still under the hold margin it puts a buffer at the
   endpoint, the fastest that reaches the margin while setup stays over the
   floor, and else swaps the buffers in front for slower ones.
3. At each endpoint still under the setup floor it swaps the buffer in front
   for a faster SLVT one, with an SLVT hold buffer at the endpoint where hold
   would fall under its margin. SLVT cells lose less at SS for the delay that
   they add at FF, so such a pair can meet both checks.
4. Nets whose pins changed or whose cells moved lose their wires, and the
   router runs again, followed by fill and the checks of the routing stage.

The top also asks for 6 ps of setup at global route. In run 49 that gained
little (+0.2 ps in the router's timing), since the same window binds there.

========  ==================================  ==============  ==============  ==============  ==============
Run       Change                              Router setup    Router hold     Sign-off        Sign-off hold
                                                                              setup
========  ==================================  ==============  ==============  ==============  ==============
44        before the stage                    -12.5           +5.9            +4.5            -0.4
47        new views, hold repair only         -0.5            +2.8            -2.7            -1.0
48        hold buffers at slice pins          -0.5            +3.7            -2.4            -0.5
49        6 ps setup margin at global route   +0.3            +7.8            -4.3            passes
50        faster buffer pairs for setup       +3.0            +7.8            +0.2            +5.8
========  ==================================  ==============  ==============  ==============  ==============

Figures are in ps, setup at SS and hold at FF. Runs 47 to 50 ran the slack
check alone (``signoff run --only slack``) on the top. Run 46 rebuilt both
partitions with the stitch fix and the stage, which left the slice at
+7.4 ps setup and +10.4 ps hold, and the program table at +31.2 and +12.6
ps, in the router's timing.

In run 50 the stage found 6 endpoints under the hold margin and 89 under the
setup floor, all at the fetch ports of the slices, added 1,070 hold buffers
by repair and 6 at slice pins, and routed 2,170 nets again with no router
marker. The top's standard-cell area grew from 4,740 to 4,840 um2.

3. Not checked
==============

The stage times the top against the partitions' views, as sign-off does, so
flat timing can still miss. Run 50 shows it: flat timing counts the output
budgets from the mean arrival of all registers, partitions included, and the
three hold buffers that the top put on each of ten ``fetch_rsp_data`` paths
of ``u_slice0`` leave them 0.3 to 2.1 ps short at SS. The stage takes about
12 minutes at the top, most of it in timing each candidate pair. The
extracted wires of the driver's net stand for a new buffer's input wire, and
the short stub to the endpoint is estimated.
