===================================
Runs 51 to 54: clean whole sign-off
===================================

1. Result
=========

``make signoff`` rebuilt every level from an empty build folder (run 51).
The slice and the program table give SIGNOFF PASS. The top, rebuilt twice
more with a stronger power grid (runs 52 and 53), passes every check but
static IR drop on VSS, which stands in ``signoff/pending``:

::

    SIGNOFF OPEN whaleback_l1i (not signed off): 27 passed; open: ir; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of the runs that stand are listed below, in ps where not
marked. Timing is sign-off's.

================================  =================  ===================  ===================
Figure                            ``fetch_slice``    ``program_table``    ``whaleback_l1i``
================================  =================  ===================  ===================
Run                               51                 51                   53
Worst setup slack, SS             +5.9               +29.6                +8.5
Worst hold slack, FF              +9.4               +12.1                +1.1
Static IR drop, worst rail        0.28%              0.14%                **2.91%** (VSS)
Power, workload at TT             72.2 mW            23.5 mW              405 mW in all
Router markers                    0                  0                    0
Standard-cell area, um2           3,065              2,003                5,170
Die, um                           254.56 x 92.00     88.83 x 92.00        612.36 x 306.18
================================  =================  ===================  ===================

Flat timing of run 53 (``make flat-timing``) passes in both modes at all
three corners: setup +2.9 ps at SS and hold +5.2 ps at FF. The scan shift
and four-state reset simulations pass at every level.

2. Run 51: every level from an empty build folder
=================================================

``make signoff`` at commit ``39fdf8f`` rebuilt every level from the RTL in an
empty build folder, ran the whole sign-off of the slice, the program table
and the top in turn, and then the project's own checks. The two partitions
signed off:

::

    SIGNOFF PASS fetch_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS program_table: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The top passed slack in every mode and corner (setup +8.6 ps at
SS, hold +0.4 ps at FF) and failed IR drop:

::

    FAIL  ir           0 of 2 items passed, 1174 s
            fail drop/VDD: 4.907 % (at most 2.5), 34.3 mV at u_slice1 (480.078, 255.4)
            fail drop/VSS: 4.9914 % (at most 2.5), 34.9 mV at u_slice1 (480.078, 255.016)

Run 44 had measured 1.83% on the same grid, but with no power in the
partitions, whose own runs had not yet passed. Now that they have, each
slice adds its own 72.2 mW, and 405 mW in all flows through the top's grid.
The worst nodes are the four slices' supply terminals, and the top's own
cells in the edge strip north of slice 1 already read 24 mV. Each slice's
current reaches its M6 pins through the top's M7 straps (0.544 um wide,
10.8 um pitch), which run up to 12.5 um from the nearest M8 strap at the
M8 pitch of 25 um. M7 is thin in this kit, so those runs carry most of the
drop.

3. Run 52: M8 every 10 um
=========================

M8 carries no signal at the top, so its straps went from a 25 um to a 10 um
pitch, which cuts the M7 runs to 5 um at most. M7 was left as it was,
because it is the top's only vertical routing layer over the partitions.
Only the top was rebuilt, from its floorplan, against the same partition
databases and views as run 51.

The IR check alone (``signoff run --only power,ir``) then read 2.82% on
VDD and 2.92% on VSS, still at the slices' terminals, while the top's own
cells around them read 4 mV. The rest of the drop lay in the slices' M6
pins between the M7 straps, 10.8 um apart, and in M7 itself.

4. Run 53: M7 every 5.4 um
==========================

M7 went from a 10.8 um to a 5.4 um pitch over the whole die, which halves
both the M6 runs inside the slices' pins and the current of each M7 strap.
M7 then takes a quarter of its tracks for the grid. The top routed with 21
gcell edges over the adjusted capacity, all with free tracks, and no router
marker. VDD passes at 2.18%. VSS fails at 2.91%:

::

    fail drop/VSS: 2.908 % (at most 2.5), 20.4 mV at clkbuf_5_4_0_clk (408.78, 196.02)

The node is a clock buffer in the route strip between the L1.5's east data
macros and slice 1. The grid's M5 straps stop at the macros' halo and at
the slice's edge, so the strip's rows are fed along M1 and M2 only, from
about 30 um away. The same strip read 9 mV in run 52, with a smaller
buffer placed there. The row stands in ``signoff/pending``.

5. Run 54: strips kept free of cells (stopped)
==============================================

Placement blockages over those stretches of both route strips, with their
taps removed, were meant to keep cells off the weak rails. The top's
placement then missed setup by 195.8 ps against 41.6 ps, and global route
left 983 edges short of tracks, so the run stopped at global route and the
change was taken back. The strips carry the top's repair buffers between
the middle band and the slices.


6. Not checked
==============

Run 53's top was rebuilt by make in a copy of the checkout, against run
51's partition databases, and not by ``make signoff`` from an empty folder.
Its lock check read nothing there (no locked limits beside the copy), so
``signoff run --only lock`` was run again in the checkout and passed. Flat
timing counts the top's port budgets from the register that the top was
closed against. Counted from the register nearest the mean of every
register, partitions included, the fetch response outputs read -14.4 ps of
setup at SS and the slices' fetch inputs +0.5 ps of hold at FF; a register
picked afresh from the flat session's own arrivals of the top's registers
gave -5.3 ps. Each level's DRC ran on sign-off's sample of windows. The
incremental build folder of the earlier runs and the empty one gave slice
wiring that differed in 2,389 DEF lines, from the same scripts; the clean
rebuilds of runs 50 and 51 repeated each other exactly.
