=========================================================================
Runs 58 to 64: clean rebuild, bump feed, supply pin views and clock slew
=========================================================================

1. Result
=========

``make signoff`` rebuilt every level from a fresh clone in an empty build
folder (run 58). The fetch slice and the program table give SIGNOFF PASS.
Two faults of the top showed and were fixed: with the plan's bump feed, the
top's IR-drop check drew each partition's current at the middle of its
supply straps (found on run 57's database, fixed in the partitions' views,
run 63), and the clock balance measured each partition with an ideal edge
at its clock pin, so run 58's flat timing missed setup by 3.5 ps (fixed by
reading the partition's arrival at the pin's slew, run 64). Run 58's own
top sign-off was stopped before it ended, once the first fault was
understood. Run 64
rebuilt the top from run 58's partitions at commit ``8083064`` and ran the
rest of ``make signoff``: flat timing passes in both modes at every corner,
and the top gives SIGNOFF PASS.

The table gives the figures of the runs that stand, in ps where not marked.
Timing is sign-off's.

================================  ==================  ==================  ==================
Figure                            ``fetch_slice``     ``program_table``   ``whaleback_l1i``
================================  ==================  ==================  ==================
Run                               58                  58                  64
Verdict                           SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Worst setup slack, SS             +6.6                +30.9               +3.6
Worst hold slack, FF              +10.3               +12.1               +7.6
Static IR drop, VDD / VSS         0.28% / 0.26%       0.13% / 0.14%       0.69% / 0.72%
Power, workload at TT             72.3 mW             23.5 mW             405 mW
Coverage, lines / branches        99.6% / 99.5%       98.5% / 97.3%       98.9% / 98.0%
Mutants caught, all / control     28/30, 18/20        27/30, 17/20        27 / 18
Router markers, DRC markers       0, 0                0, 0                0, 0
Clock skew at the registers, SS   13.8                15.1                33.5
================================  ==================  ==================  ==================

2. Run 58: every level from a fresh clone
=========================================

``make -j2 signoff`` ran in a fresh clone of commit ``1440828`` with an empty
build folder. Both partitions and the top were built to GDS in about 15
minutes. Two faults of the Makefile showed. At ``6154001`` the metrics ran
before the top's sign-off had written the bench log that they read, and
failed; that run was stopped and the metrics now wait for it. At
``1440828`` the flat timing miss stopped make before the program table's
and the top's sign-off. ``make signoff`` now keeps going past a miss and
fails at the end, and keeps each level's verdict in a file. The run went
on by ``make -j2 signoff`` in the same folder at commit ``7768c0e``, which
changes only those rules, with the slice's verdict file written from its
sign-off log of the first part. Both partitions repeated their figures
exactly between the stopped run and this one.

The partitions' flows now read their wires as sign-off does. The slice's
timing ECO ended at +2.9 ps of setup in the router's timer and sign-off read
+6.6 ps; the program table's +31.2 and +30.9 ps.

The top's timing ECO balanced the partitions' clocks:

::

    Partition          Leaf buffer before     After                                          Slow (ps)        Fast (ps)
    u_program_table    BUFx4f_ASAP7_75t_SL    BUFx8_ASAP7_75t_SL, then BUFx4f_ASAP7_75t_SL  -20.2 >   +0.8  -15.8 >   -2.4
    u_slice0           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_SL, then BUFx4f_ASAP7_75t_SL -21.9 >  +1.2  -13.9 >   -1.6
    u_slice1           BUFx4f_ASAP7_75t_SL    BUFx4_ASAP7_75t_L                             -13.5 >   +0.5   -8.1 >   -0.8
    u_slice2           BUFx6f_ASAP7_75t_SL    BUFx12f_ASAP7_75t_SL, then BUFx4f_ASAP7_75t_SL -20.1 >  +0.7  -13.9 >   -1.9
    u_slice3           BUFx12f_ASAP7_75t_SL   BUFx4f_ASAP7_75t_SL                            -7.1 >   -1.0   +1.1 >   +2.2
    flat mean                                                                               -13.6 >   +0.3   -8.2 >   -0.7

A first version of this step chose the partitions jointly for the flat mean
alone and set the program table and slice 0 22 ps late and slice 2 20 ps
early, which cancelled in the mean; it was replaced by the choice for each
partition's own offset before run 58.

3. Flat timing
==============

Flat timing (``make flat-timing``, both modes at SS, TT and FF) passes
everywhere but setup at SS in the functional mode, which misses by 3.5 ps on
42 endpoints, all fetch request inputs into the slices' skid registers:

::

    timing: flat func_slow, setup -3.5 ps (tns -72.1 ps, 42 failing), hold 29.4 ps (tns 0.0 ps, 0 failing), 0 unconstrained, FAIL
    timing: flat func_fast, setup 127.7 ps (tns 0.0 ps, 0 failing), hold 6.1 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS

The mean arrivals of run 58, in ps, midway between early and late:

==================  ==========  ==========  ==========  ==========
Registers           SS, run 53  SS, run 58  FF, run 53  FF, run 58
==================  ==========  ==========  ==========  ==========
top                 415.2       399.1       280.0       267.5
program table       394.8       403.2       268.0       266.6
slice 0             406.7       407.3       277.3       271.1
slice 1             408.0       405.8       274.7       269.4
slice 2             407.0       404.4       280.1       268.7
slice 3             408.4       405.9       278.3       273.4
all                 407.1       404.4       276.8       269.6
==================  ==========  ==========  ==========  ==========

Run 53's figures count the memories' clock pins as registers, run 58's do
not. The flat mean now lies 5.3 ps after the top's at SS and 2.1 ps after it
at FF, against 8.1 ps before it and 3.2 ps before it in run 53. The clock
balance estimated the partitions within 2.4 ps of the top's mean, but flat
timing found them 5 to 8 ps later at SS. A partition's own registers'
arrival was measured with an ideal edge at its clock pin; with the slew of
the top's leaf buffer it grows by 2.5 ps at 10 ps of slew and 4.6 ps at 20
ps (slice at SS), which explains most of the difference. The slices' skid
and response registers sit within 4 ps of their slice's mean, and the
slice's registers span 12.7 ps at SS.

The top's timing ECO closed the fetch inputs to +1.2 ps of setup in the
router's timer, short of its 5 ps floor, because their window between setup
at SS and hold at FF is only a few picoseconds wide (run record 18, section
5). Flat timing read these paths 4 to 5 ps worse than the top's own timing,
because the flat mean's reference register lay 5.1 ps after the top's at
SS. Three attempts did not close it: balancing the flat mean as a whole
(run 57, -1.8 ps), the same with a 5 ps setup floor (-0.9 ps) and balancing
each partition (run 58, -3.5 ps).

The cause was the balance's estimate. At the top, the partitions' clock
pins see 35 to 46 ps of slew at SS (8 to 36 ps at FF), and a slice's own
registers then arrive later than with the ideal edge of its views:

==========  ==================  ==================
Slew (ps)   Slice mean, SS      Slice mean, FF
==========  ==================  ==================
0           164.2               103.9
10          166.8               105.6
20          168.8               106.8
40          171.9               108.5
80          175.7               110.6
==========  ==================  ==================

The views now write this table, and the balance reads it at the slew of
each pin (run 64). On run 58's routed top the timing ECO then ends at +5.3
ps of setup and +7.9 ps of hold in the router's timer, the flat mean lies
0.3 ps after the top's at SS and 1.1 ps before it at FF, and flat timing
passes:

::

    timing: flat func_slow, setup 1.6 ps (tns 0.0 ps, 0 failing), hold 29.4 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat func_fast, setup 127.2 ps (tns 0.0 ps, 0 failing), hold 5.6 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    timing: flat shift_fast, setup 5606.7 ps (tns 0.0 ps, 0 failing), hold 5.6 ps (tns 0.0 ps, 0 failing), 0 unconstrained, PASS
    flat-timing: PASS

==================  ==========  ==========
Registers, run 64   SS          FF
==================  ==========  ==========
top                 398.6       267.2
program table       397.7       263.7
slice 0             397.3       263.7
slice 1             399.1       267.2
slice 2             400.1       262.9
slice 3             400.3       271.3
all                 398.9       266.1
==================  ==========  ==========

The rows of port registers in the flat report count only the slices'
response valid, warp and error registers (32 each); the script's name
patterns do not match the skid and response data registers, which the
report leaves out.

4. Static IR drop with the bump feed
====================================

The top's sign-off had been fed over the whole M9 straps, which is not the
plan's model. With the plan's bump grid (50 um pitch for each rail, each
bump the strap points under a 16 um pad), run 57's database dropped 4.66%
on VDD and 3.67% on VSS, at the slices' supply pins. The current map showed
each slice's current entering its M6 supply straps at their middle: sign-off
draws a block's current at the centre of each of its supply pin shapes, and
each slice's LEF gave one shape for each 252 um strap.

==========  ============================================  ===========  ===========
Run         Change, on run 57's top                       VDD          VSS
==========  ============================================  ===========  ===========
57          fed over the whole M9 straps                  2.18%        2.25%
57          bump feed                                     4.66%        3.67%
59          bump feed, M8 every 5.4 um, M9 every 8 um     2.94%        2.41%
61          as run 59, slice supply pins in 16 pieces     0.63%        0.92%
62          bump feed, slice supply pins in 16 pieces     0.91%        1.60%
==========  ============================================  ===========  ===========

The views now write each partition's supply straps as abutting pieces of at
most 16 um, which draws the current along the straps as the partition's own
grid does; the grid itself is unchanged. The macros, levels and LVS checks
pass with the pieces (run 62). Run 63 rebuilt the top at commit
``652814b`` from run 58's partitions with these views, and the top came out
identical to run 58's: the same slack at every stage and the same flat
timing.

5. Runs 63 and 64: the top rebuilt from run 58's partitions
===========================================================

Run 63 rebuilt the top at commit ``652814b`` with the pieced views. Its
layout equals run 58's but for the M6 to M7 vias at the pieces' ends (25
via definitions against 18), and its timing and flat timing repeat run 58's
exactly. Its whole sign-off, at commit ``7593254``, which changes only the pending
list, gives SIGNOFF PASS (29 passed): setup +5.8 ps at SS, hold +6.1 ps at
FF, static IR drop 0.69% on VDD and 0.72% on VSS from the bumps, 405 mW.

::

    SIGNOFF PASS whaleback_l1i: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 64 rebuilt the top at commit ``8083064`` with the slew-aware clock
balance, and ran the rest of ``make signoff`` in that folder, with run 58's
partition verdicts kept: SIGNOFF PASS at the top (29 passed), with setup
+3.6 ps at SS, hold +7.6 ps at FF, static IR drop 0.69% on VDD and 0.72% on
VSS from the bumps, 405 mW, coverage 98.9% / 98.0% and mutants 27 of 30 and
18 of 20 caught. Flat timing passes in both modes at SS, TT and FF (setup
+1.6 ps, hold +5.6 ps), the metrics meet their targets (utilization 53.2%
and 53.4% after the clock tree, 56.7% and 55.3% routed; SLVT 11.0%, 5.1%
and 10.5% at the top, 10.3% of the whole design; 36.04 GB/s), the scan
shift through all 14 chains and the four-state reset pass at every level,
the L1.5 hit takes 7 cycles, and the fault cases of the project's checks
fail as they should.

::

    SIGNOFF PASS fetch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS program_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whaleback_l1i: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: PASS
    metrics: PASS

6. Not run
==========

No single ``make signoff`` ran from a fresh clone at the final commit. The
partitions of run 58 were built and signed off at ``1440828``; the commits
that followed change their views (supply pins in pieces, the arrival table)
but not their layouts, and runs 63 and 64 wrote those views again from run
58's databases and rebuilt only the top. DRC ran on sign-off's sample of
windows only (385 of 1,922 at the top). The ECO design was not part of
these runs.
