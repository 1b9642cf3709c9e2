=====================================================================
Runs 81 to 84: flat timing of base 1.1 and the top's output buffers
=====================================================================

1. Result
=========

Flat timing of base 1.1 missed at SS in the functional mode by 12.8 ps
(run 79), and that of its ECO design by 5.0 ps, on the fetch response
outputs of the slices (run record 26, section 3). The top's timing ECO now
takes the global route's hold buffers out from in front of output ports
that have less than 30 ps of setup, while hold keeps 20 ps, and then swaps
the buffers left in front of such a port for faster ones. On run 82's
routed top (run 83) it took out 2,438 hold buffers and swapped 38 port
buffers, and flat timing passes in both designs at SS, TT and FF and in
both modes:

=============================  ===========================  ===========================
Flat timing (run 83)           Base 1.1                     ECO design 1.1
=============================  ===========================  ===========================
Setup, func, SS                +1.5 ps (was -12.8 ps,       +2.6 ps (was -5.0 ps,
                               547 paths failing)           105 paths failing)
Hold, func, FF                 +4.4 ps (unchanged)          +4.7 ps (unchanged)
Shift mode, SS / FF            +5,372 / +4.4 ps             +5,356 / +4.7 ps
Verdict of the check           PASS                         PASS
=============================  ===========================  ===========================

The worst flat setup path of base 1.1 is now an input path into slice 1's
skid buffer (``fetch_req_handle[77]``), which the change does not touch;
the worst of the top's own paths in the flat run has +12.5 ps.

The top's own timing at the flow's extraction went from +4.8 to +5.5 ps of
setup at SS and stayed at +6.6 ps of hold at FF; its standard-cell area
went from 5,351 to 5,168 um2 (-3.4%), 3,047 nets were routed again, and the
router left no marker. Since the ECO design's top is base 1.1's top, the
ECO top's rows of ``runs/signoff.csv`` moved too; run 84 recorded them again
(section 5), and the release runs from the commit that holds them.

2. Cause
========

The flat check and sign-off count the port budgets of a level from the
register nearest the mean clock arrival of the design. The top's clock
stage and its global-route stage read the constraints before any wire
estimate exists, so that register is picked there from arrivals without
wires. In run 79 those stages took
``u_l15.u_fill_queue.g_entry[1].entry_data[105]`` as the reference, which
arrives at 348 ps at FF under the global route's estimates, against 303 ps
for the register that the routed top picks. Against that late reference
the fetch response outputs looked 5.9 ps short of the hold margin at
global route, where the routed top gives them about +75 ps, and the
global-route repair put three hold buffers in front of most of them: 6,735
hold buffers on 677 endpoints at global route, 547 at the clock stage, and
about 7,700 in the routed top. Setup there looked +116 ps.

The timing ECO, which reads the wires before the constraints, times these
outputs against the right register, but it only adds hold buffers. Flat
timing reads slice 2's output paths up to 18 ps worse than the top's own
analysis, once the reference register lies in another slice (run record
26, section 3), so the padding that the global route left cost the flat
check its margin.

3. Tries on run 79's routed top (run 81)
========================================

Each try ran the top's timing ECO, extraction and report again on run 79's
routed top with six threads, and flat timing on the result. The logs of
run 81 were on a machine that was replaced before they were committed; the
figures below are from the notes of that session.

=====  ==================================================  ==============  ======================
Try    Step                                                Buffers out     Flat setup, func, SS
=====  ==================================================  ==============  ======================
a      hold buffers in front of output endpoints under      983             -11.2 ps, 254 failing
       the floor, from the repair's list of endpoints
b      as a, and a hold buffer that drives the port          1,132           -6.6 ps, 228 failing
       itself taken out by joining its driver to the
       port's net
c      as b, with the ports read from a report of every      2,438           -1.2 ps, 2 failing
       output port under the floor (the repair's list
       stops at 1,000 paths and had missed ports)
=====  ==================================================  ==============  ======================

After try c, the two failing paths (``fetch_rsp_data[1062]`` of slice 2 and
``fetch_rsp_data[38]`` of slice 0) had no hold buffer left: the slice's
``BUFx2`` port buffer drove 19.8 fF of top wire with 130 ps of slew into the
top's RVT ``BUFx4`` port buffer, which took 93.5 ps. The final step (run
83) therefore swaps the buffers in front of a port still under the floor
for faster ones, kept one at a time only where setup gains and hold stays
at the floor: 17 RVT ``BUFx4`` and 21 ``BUFx2`` port buffers became
``BUFx6f`` SLVT, and those 38 ports went from 1.5 to 26.3 ps of setup
at the top to 45.3 to 71.4 ps.

A fourth try went at the cause instead: the clock stage and the global-route
stage read the constraints again after the wire estimates, so that the
reference is picked from estimated arrivals. At the top's global route this
left 5,347 hold buffers instead of 6,735, but the repair then stopped at
-52.5 ps of setup on an L1.5 path (``p2_queue_index`` to an SRAM's write
data) that it had buffered again; at the slice's global route setup went
from +9.0 to +2.7 ps and hold from +1.1 to -4.1 ps. It would change every
level's layout and close each of them again, so it is not taken for
release 1.1 and is listed as the way to remove the cause.

4. The release gate
===================

``make signoff`` judges the ECO configurations under the release bars,
which compare their figures with ``runs/signoff.csv``. The gate before
them required the whole file to equal the committed one, so a clean build
whose base figures moved a little would have stopped the ECO sign-offs.
It now compares only the ECO configuration's own rows. On a bad input, an
ECO row edited by hand (``fetch_slice_eco,power_mw`` set to 99.9 against
72.3), the gate stopped with "the rows of fetch_slice_eco in
runs/signoff.csv differ from the committed record" and the diff of the
row; with a base row edited instead, the ECO rows still matched.

5. Runs 82 to 84
================

Run 82 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=9
SIGNOFF_TOP_THREADS=9 FLAT_THREADS=4`` from a fresh clone of commit
``4a44510`` (base 1.1 as run 79 left it, with the gate of section 4) in an
empty build folder. Every configuration gave SIGNOFF PASS, the two ECO
configurations under the release bars, and the base levels' ``--record``
runs left ``runs/signoff.csv`` unchanged, so every recorded figure of runs
77 and 79 was made again. Make failed on flat timing alone, which missed
as in run 79 (-12.8 ps in base 1.1 and -5.0 ps in the ECO design, the same
paths); scan shift, the four-state reset, metrics, the L1.5 bound and
every fault case passed.

Run 83 is the timing ECO of commit ``43dd8c1`` on run 82's routed top,
with four threads, followed by extraction, the report, the streams of
both tops and flat timing of both designs (six sessions of two threads
each), in a checkout of its own with a copy of run 82's build folder.

Run 84 is the whole sign-off of the ECO top on run 83's layout with
``--record``, which renewed the rows of ``whaleback_l1i_eco`` in
``runs/signoff.csv``:

=================================  ==================  ==================
Figure, ECO top                    Run 82 (release)    Run 84 (record)
=================================  ==================  ==================
Verdict                            SIGNOFF PASS        SIGNOFF PASS
Checks passed                      31                  30 (``record`` is
                                                       not judged under
                                                       ``--record``)
Worst setup slack, SS              +4.5 ps             +4.5 ps
Worst hold slack, FF               +6.2 ps             +6.2 ps
Placed cells                       38,564              36,126
Standard-cell area                 5,137 um2           4,954 um2
Wire length                        963,482 um          962,594 um
Power, workload at TT              405.42 mW           405.26 mW
Static IR drop, worse rail         0.72%               0.72%
Mutants caught, all / control      27/30, 17/20        27/30, 17/20
=================================  ==================  ==================

The worst setup and hold paths of the top's sign-off are not output paths,
so its slacks did not move. The area fell by 3.6%, past the release bars'
2%, which is why the row had to be recorded again before a release run.
