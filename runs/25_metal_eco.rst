=========================================================
Runs 72 to 78: the stale-fill change in metal on spares
=========================================================

1. Result
=========

The stale-fill change of the interface specification, section 8.1, is
laid into the routed base-1.1 slice by changing connections and wires
alone. It uses 27 spare cells, adds, removes, resizes and moves no cell,
fill included, and frees the 4 old valid-bit gates as spares. Four mappings
were tried, each on a routed base slice. The last meets setup and hold at
the flow's extraction, and runs 76 to 78 repeat it on the rebuilt bases.

=======  ===========================================  =========  ========  =========
Run      Mapping                                      Setup SS   Hold FF   Spares
=======  ===========================================  =========  ========  =========
72       RVT spares, nearest spare to each cell's     −76.6 ps   +5.2 ps   26
         pins
73       LVT spares, moves and swaps that shorten     −38.5 ps   −7.2 ps   26
         the nets' half perimeters
74       wire from each net's driver, port buffer     −7.1 ps    +5.0 ps   27
         for ``retire_free``
75       OR5 split with synthesis's pin order         +2.5 ps    +6.0 ps   27
76       as run 75, on run 76's base                  +1.4 ps    +8.0 ps   27
77       as run 75, on run 77's base                  +8.2 ps    +9.0 ps   27
78       as run 77, no new load on a net that feeds   +6.8 ps    +9.6 ps   27
         an output port's buffer where an equal net
         serves
=======  ===========================================  =========  ========  =========

Setup and hold are the whole slice's worst at the flow's extraction. In run
77 the new paths alone have +34.1 ps of setup into the valid-bit pins and
+54.8 ps of hold there, and +127.2 ps and +9.0 ps at the arm register.

2. Patch
========

``flow/eco_cones.py`` compares the base's routed netlist with the patched
RTL's synthesis and copies the changed endpoints' cones, as in release 1.0,
with the spare cells left out of the endpoints. With release 1.1's
synthesis setting for open values, the patch is 24 gates and one register
on 9 endpoints (74 gates and 89 endpoints with release 1.0's setting, since
the two syntheses chose apart on a fill-buffer line index that never holds
3). ``flow/eco_spares.py`` maps it onto the spares, and
``flow/fetch_slice/metal_eco.tcl`` connects them, routes the 75 touched
nets again and proves that no cell was added, removed, resized, moved or
turned:

::

    eco: 27 spare cells used, 7 pins rewired, 4 base gates freed as spares
    eco: 75 nets changed, 48 of them routed before
    eco: no router markers
    eco: base layers kept, 0 cells added and 0 removed, resized or moved

3. Attempts
===========

Run 72 took for each cell the free RVT spare nearest the mean of its pins.
The worst path ran from a fill-buffer line handle through the base's
line-handle select to the valid bit of way 3, and crossed from the tag
groups to the miss queue's group 15 um away and back.

Run 73 moved to LVT spares on the ungated clock and kept moves and swaps
between spares of one kind while they shortened the patch's nets by their
half perimeters. The half perimeter of a base net that already spans both
tag copies does not grow when a new load moves inside it, so an XOR of the
comparison went 36 um from the select that drives it. Hold missed at the
arm register's D, fed straight from the unbuffered ``retire_free`` port.

Run 74 measured instead the wire from each net's driver to each pin that
the patch puts on it, which draws a new load to its driver, and gave
``retire_free`` a spare ``BUFx2`` as its port buffer. The comparison moved
into the ``fill_buffer`` group beside the select. The worst path still ran
through both halves of the split OR5. A variant that put the OR5's input
with the most gates behind it on the OR2 picked the wrong input, since
gate count does not follow arrival (−5.8 ps).

Run 75 keeps synthesis's own choice. Pin A is the kit's fastest OR input
(41.8 ps against 51.4 ps for pin E, falling, at SS and the table's
smallest slew and load), and
synthesis puts the latest input there, so pin A now goes to the OR2. The
worst path lost the OR4 stage and met setup by +2.5 ps.

4. Flat timing
==============

Flat timing of run 77's ECO design missed setup at SS by 7.5 ps on five
``drain_req_handle`` outputs. The comparison read the retiring handle from
the net that also drives the slice's ``drain_req_handle`` port buffer, and
the added load and wire slowed that port path, whose 650 ps budget the
slice's own timing judges without the top's three hold buffers. The patch
now takes such a net last among equal nets (``flow/eco_cones.py``), and run
78's patch reads other copies of the handle.

Run 78's ECO design then missed by 4.5 ps on 87 fetch response outputs of
``u_slice2``, a part of the design that the patch does not touch:

::

    timing: flat func_slow, setup -4.5 ps (tns -153.5 ps, 87 failing), hold 31.8 ps
    reference: func_slow, clk  flat mean  u_slice0/u_plru.tree[262]$_SDFFE_PP0P_/CLK  422.5 ps

The port budgets count from the register nearest the mean clock arrival.
The ECO's rerouting moved that mean by 0.04 ps, and the register nearest
it moved from slice 2 (base 1.1: ``u_slice2/u_miss_queue.entry_handle[62]``)
to slice 0. Slice 2's output paths then share only the top's trunk with the
reference and lose 6.7 ps of clock reconvergence credit. Base 1.1 passes
flat timing (+2.2 ps) with its reference in slice 2, so its slice 2 outputs
have the same small margin against a reference outside the slice. The
top's timing ECO put three hold buffers (about 100 ps at SS) on each of
these outputs, and removing them is no metal-only change. Run 79's ECO
design, on the top with four drivers sized up for slew, misses by 5.0 ps
with the reference in slice 0, and base 1.1 itself then misses by 12.8 ps
with its reference in slice 3 (run record 26). Both misses stand in
``signoff/pending`` (``flat-timing``, ``eco-flat-timing``).

5. Equivalence
==============

The equivalence checker first gave no answer on run 75's ECO netlist
(INCONCLUSIVE, exit 2: "no relation between the registers was found"). The
ECO's register is a spare register that keeps its spare name in the
layout, while the proof pairs registers by name. The proof now reads a copy
in which that register takes the patched synthesis's name, and gives
EQUIVALENT on the ECO netlists of runs 76 to 78.

6. Not run
==========

* Sign-off of the ECO slice is in run record 26; this record gives the
  flow's figures only.
* The mapping's wire measure counts Manhattan distance from placed cell
  origins, and no timing engine guides it.
