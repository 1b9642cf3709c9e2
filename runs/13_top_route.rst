================================
Runs 37 to 43: top route
================================

1. Result
=========

The top is routed on M2 to M7 against the routed partitions' views, with no
router marker, and meets hold at both corners. It misses setup by 12.5 ps
at the slow corner, with a total of -4,838 ps over the fetch response and
drain outputs of slices 2 and 3. Getting there took a new middle band and
west edge, and no slew and load repair at global route. Sign-off's own
timing of the same layout meets setup with +4.5 ps and misses hold by
0.4 ps (run record 14).

The flow's figures of the last run (43) are listed below, in ps where not
marked.
Overflow is counted past the reserve (25%, 10% on M6), after the repair at
global route.

==================================  ===================
Figure                              ``whaleback_l1i``
==================================  ===================
Die                                 612.36 x 306.18 um
Overflow past the reserve, tracks   16
Router markers                      0
Antenna violations                  0 (no rules)
Worst setup slack, SS               -12.5
Worst setup slack, FF               +119.0
Total negative slack, SS            -4,838
Worst hold slack, SS                +25.9
Worst hold slack, FF                +5.9
Standard-cell area                  5,300 um2
SLVT share                          5.8%
==================================  ===================

2. Congestion
=============

The first global route of the top (run 37), on the floorplan of run record
9, did not converge.

::

    Overflow of the first routes: 232454 tracks on 57535 gcell edges, 37939 edges short of tracks.
    Overflow: 13529 tracks on 9798 gcell edges, 1579 edges short of tracks.
    Tightest area (5.7, 116.3) (8.0, 118.6) um: 258% of what detailed routing can fill

Almost all of it was horizontal: 5,549 tracks on M6, 2,753 on M2 and 2,728
on M4. It lay in two places. The larger was the middle band's strips at the
west end of the south and north band gaps (x 225 to 275 um), where about
1,600 nets cross a vertical cut through the L1.5 west group. Over the
memories only M6 runs east to west, and the 5 um strips above and below the
L1.5 had little else to give. The smaller was the die's west edge beside the
program table, where the AXI4 nets ran up and down the edge strip.

Each change below was judged at global route, on the cause it names. The
overflow is that of the first route, before repair, with the edges left
short of real tracks.

======  ====================================================  ============  =============
Run     Change                                                Overflow      Edges short
======  ====================================================  ============  =============
37      floorplan of run record 9                             13,529        1,579
38      route strips 10 um, M6 reserve 10%, AXI4 die pins     2,826         803
        level with the table's pins
39      table's AXI4 pins spread over its whole west edge     3,314         283
40      table 15 um off the west edge                         5             0
41      M2 rails in the partitions and the top                171           0
42      no slew and load repair at global route               16            0
43      M8 and M9 straps 1 um apart                           16            0
======  ====================================================  ============  =============

The route strips of run 38 grow the die from 600.48 x 300.24 um to 612.36 x
306.18 um. The west edge needed two more steps. Placed freely, the table's
AXI4 pins had packed into the south third of its west edge, and once they
were spread the overflow stayed there. The cause was the rows: pieces of row
narrower than the widest empty channel (12 um) are dropped, so the 5 um
edge strip in front of the table had none, and the placer stacked the 328
AXI4 port buffers and their hold buffers at the table's corners, up to 20 um
from their pins.

::

    axi_rdata[5]   die pin at y 124.00 um
    input17973     port buffer at y 105.03 um
    hold26116      hold buffer at y 104.22 um, beside the table's corner

The table now stands 15 um from the west edge, so that the rows in front of
it are kept and hold the port buffers beside their pins. The middle band
keeps 27.3 um between the table and the L1.5 for the ring nodes.

3. Repair at global route
=========================

Runs 40 and 41 met the overflow gate before repair, but the repair made the
top worse each time. In run 41, slew and load repair reported 4,964 long
wires on the global routes and buffered 18,941 nets.

::

    [INFO RSZ-0037] Found 4964 long wires.
    [INFO RSZ-0038] Inserted 24868 buffers in 18941 nets.

The cells grew from 4,417 um2 to 7,265 um2, 28.9% of them SLVT (the limit is
25%), and the incremental route after repair ran out of real tracks. Slew
and load are already repaired at placement, so the top now repairs only
setup and hold at global route. The partitions keep both.

==================================  ===========  ===========  ===========
Figure at global route              Run 40       Run 41       Run 42
==================================  ===========  ===========  ===========
Worst setup slack, before repair    -82.8        -95.8        -111.0
Worst setup slack, after repair     -139.8       -200.3       -23.4
Total negative slack, after         -28,459      -1,836       -89.0
Worst hold slack, FF, after         +11.0        -24.7        +11.0
Standard-cell area, after           6,906 um2    7,265 um2    5,300 um2
SLVT share, after                   20.3%        28.9%        10.1%
==================================  ===========  ===========  ===========

The worst paths left after run 42 are fetch requests into slices 1 and 3
(-23.4 ps at ``fetch_req_valid[5]``), through the top's port buffer and a
hold buffer of 31 ps.

4. Detailed route
=================

The first detailed route (run 42) closed every signal net, and the final
check then found 37 markers, all between the VDD and VSS straps of the grid
on M8 and M9.

::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (3.4800, 6.8800) - (608.1520, 7.2800) on Layer M8

The straps are 1.6 um wide and stood 0.4 um apart. The technology LEF asks
1.0 um between wires over 1 um wide along a run of 1.8 um or more, so the
straps now stand 1 um apart. Run 43 routed with no marker.

Routing moved setup from -23.4 ps at global route to -12.5 ps, but the
total went from -89 ps to -4,838 ps. The failing ends are the fetch response
and drain outputs of slices 2 and 3, each about 10 ps short.

::

    303.3  545.4 v u_slice2/fetch_rsp_data[444] (fetch_slice)
     30.1  575.6 v output18914/Y (BUFx2_ASAP7_75t_L)
     28.1  603.7 v hold34749/Y (BUFx2_ASAP7_75t_R)
     39.1  642.8 v hold31975/Y (BUFx4_ASAP7_75t_R)
     41.0  683.8 v hold33297/Y (BUFx2_ASAP7_75t_R)
    -578.0  671.7   output external delay
            -12.5   slack (VIOLATED)

Three hold buffers (108 ps) stand between the slice pin and the die pin.
The top's tree reaches the slices' clock pins at about 242 ps at the slow
corner and its own registers at a mean of about 374 ps, from which the port
budgets count. With the routed slice's clock-to-output, a response then
changes before the top's mean edge at the fast corner, and hold repair pads
the path that setup needs. The clock-stage views had hidden this.

5. Not checked
==============

The fix for the response outputs is open: the top's tree must reach the
slices' clock pins later, or their registers' arrival must count in the
mean that the port budgets follow, and the budgets of section 3 of the port
budget note must be checked against the routed views. The die grew to
612.36 x 306.18 um, so the positions in that note and in the plan's
floorplan section are now off by the 10 um route strips and the table's
15 um AXI4 strip. The top's own IR drop, power and the flat timing of the
three levels are judged only by the top's sign-off run (run record 14).
