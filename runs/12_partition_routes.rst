====================================
Runs 22 to 36: partition routes
====================================

1. Result
=========

Both partitions are routed on M2 to M6 with fill in every row, and the
router leaves no marker. Setup and hold are met at both corners on extracted
wires. The figures of the last runs (33 and 34) are listed below, in ps where not
marked. Overflow is counted past the global router's reserve (25% of the
tracks, 10% on M6), after the repair at global route. No gcell edge was
short of real tracks in any run that went on to detailed routing.

==================================  ===================  ===================
Figure                              ``fetch_slice``      ``program_table``
==================================  ===================  ===================
Overflow past the reserve, tracks   30                   1
Router markers                      0                    0
Antenna violations                  0 (no rules)         0 (no rules)
Worst setup slack, SS               +5.2                 +22.5
Worst setup slack, FF               +101.1               +158.8
Total negative slack, SS            0                    0
Worst hold slack, SS                +5.8                 +29.4
Worst hold slack, FF                +4.3                 +11.2
Standard-cell area                  3,029 um2            2,039 um2
Utilization                         55.3%                55.2%
SLVT share                          9.4%                 3.9%
==================================  ===================  ===================

The stages are ``flow/global_route.tcl`` (global route, then setup and hold
repair inside an incremental route) and ``flow/route.tcl`` (fill, detailed
route, antenna check, final views). The make step behind global route fails
the stage where edges are left short of real tracks, and prints overflow
past the reserve for this record.

2. Global route
===============

2.1 Program table
-----------------

Run 22 used the kit's reserve of 25% on every layer and ended with 296
tracks over it, 266 of them on M6.

::

    M6              121839         47902           39.32%             1 /  0 / 266
    Tightest area (22.8, 13.7) (25.1, 16.0) um: 103% of what detailed routing can fill

M6 is the only horizontal layer over the memories, which block M1 to M4, and
its straps already take about a sixth of it. Every route between the AXI4
logic west of the column and the request logic east of it crosses there.
With the reserve on M6 cut to 10%, run 24 had no overflow.

2.2 Fetch slice
---------------

Run 23 ended with 465 tracks over the reserve, again mostly on M6 (590 of
764 in the first route). With the same M6 reserve (run 25) 31 tracks were
left, on M2 and M4 in gcells beside the data macros' inner corners along
the south edge. The pins there showed the cause: placed freely on every
track, the fill data pins packed into about 6 um at each end of the south
stretch (40 pins in 2 um), right where the macros leave little horizontal
room. The changes below were made one at a time, each for the cause it
names.

======  ==================================================  ========
Run     Change                                              Overflow
======  ==================================================  ========
25      M6 reserve 10%                                      31
26      south pins at least three tracks apart              16
27      stretch ends a keep-out short of the data macros,   14
        macros on tracks (section 3)
28      M2 to M4 reserve 20%                                8
======  ==================================================  ========

The last change rests on the strips under and over the data macros, which
have no rows, so M2 to M4 there carry only the bank buses and need no room
for pin access. A trial that took the reserve off those strips alone, by
region, raised the overflow to 628 tracks and was taken back.

3. Detailed route
=================

The first detailed route of the program table stopped at once.

::

    [ERROR DRT-0073] No access point for u_table.g_macro\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
    540 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

The memories were placed exactly at row-snapped positions, which put their
M4 pins between tracks. Every memory pin lies 12 nm above a multiple of
48 nm from the macro's origin, and every memory height is a multiple of
48 nm, so the floorplans now move each macro's origin onto the M4 and M5
track grid (y on a multiple of 48 nm, or 24 nm off it when flipped about the
x axis). The same rule puts the partitions' pins on the top's tracks. After
that both partitions routed with no marker in a few seconds.

4. Sign-off fixes
=================

The first whole sign-off of the slice (run 28's layout) failed drc and ir.

::

    fail rule/V1.S.3: 81 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm'
    fail drop/VDD: 1.3976 % (at most 0.5), 9.78 mV at output2798 (162.432, 87.21)

Every V1.S.3 marker paired a cut of the grid's M1 to M5 stack, which left a
small M2 pad over the rail, with a routed V1 on the M2 track next to the
rail. The technology LEF has no such rule, so the router could not see it.
The partitions and the top now carry an M2 rail over each M1 rail, joined
along the rail, and the M5 straps land on M2. That also halved the rail
resistance, and the VDD drop fell to 0.506%.

The remaining drop sat on one rail at y 87.21 um, where the slice's last
row beside a bank 1 data macro holds a run of output port buffers and ended
2.5 um past its last M5 strap. The M5 straps of the logic now stand 1.08 um
apart instead of 2.16 um. The denser straps and their stacks took room on M3
to M5, and the slice's overflow past the reserve rose from 4 to 30 tracks,
still with free tracks on every edge.

The program table's AXI4 pins were spread evenly over its west edge for the
top (run record 13), and it was routed again in runs 30, 32 and 34.

==============================  ===========  ===========  ===========
Slice figure                    Run 28       Run 31       Run 33
==============================  ===========  ===========  ===========
Grid                            M1 to M5     M2 rails     M5 at 1.08
V1.S.3 markers (sampled)        81           n/a          0
VDD drop                        1.40%        0.506%       0.26%
Overflow past the reserve       8            4            30
Worst setup slack, SS           +10.1        +7.7         +5.2
Worst hold slack, FF            +9.6         +5.6         +4.3
Utilization                     55.4%        55.4%        55.3%
==============================  ===========  ===========  ===========

5. Not checked
==============

Overflow past the reserve was accepted where every edge kept free tracks,
and detailed routing was left to show whether those gcells route, which
they did. The kit states no antenna rules, so the antenna check passes
without telling anything. Both memories have typical views only, so every
path through them rests on that view and its 10% derate.
