==================================
Runs 35, 36 and 44: first sign-off
==================================

1. Result
=========

Each level has had its first whole sign-off run on its routed layout
(``signoff run signoff/LEVEL.toml --record``), the partitions first. No
level is signed off. The verdicts are listed below, with the checks that
failed. Every failure stands in ``signoff/pending`` with its figure.

=================  ========  ========================================================
Level              Verdict   Failed checks
=================  ========  ========================================================
``fetch_slice``    FAIL      structure (power, ir and mutants passed on later runs)
``program_table``  FAIL      structure
``whaleback_l1i``  FAIL      structure, slack, levels, mutants (a pending row to remove)
=================  ========  ========================================================

The runs wrote their main figures to ``runs/signoff.csv``, which the record
check compares from the next run on. The partitions' figures are listed
below, in ps where not marked.

================================  ===================  ===================
Figure                            ``fetch_slice``      ``program_table``
================================  ===================  ===================
Worst setup slack, SS             +5.8                 +19.2
Worst setup slack, FF             +103.7               +157.6
Worst hold slack, SS              +7.7                 +27.0
Worst hold slack, FF              +2.5                 +10.6
Clock latency                     179                  172
Clock skew                        15                   16
Router markers                    0                    0
DRC markers (sampled windows)     0 of 52 windows      0 of 36 windows
Power                             72.2 mW [1]          23.5 mW
IR drop, worst rail               0.26% [1]            0.14%
Synthesized cells                 14,301               9,145
Standard-cell area                3,002 um2            2,000 um2
Die                               254.56 x 92.00 um    88.83 x 92.00 um
================================  ===================  ===================

[1] From the later run of power and IR drop alone, on the same layout.

2. Fetch slice
==============

The V1.S.3 markers of the first run are gone with the M2 rails (run record
12). Layout, timing, proofs, gate-level simulation and DRC pass.

The power, ir and mutants checks did not run to the end. The workload
failed in the same place on the final netlist and on the RTL before any
mutant was switched on.

::

    BENCH FAIL cycle 3389 (one bank        ): vector record 502 has op 18

The testbench's vector files were being regenerated in the working tree
during the run (they were changed and not yet committed), and the program
table's run a few minutes later passed the same workload. Power and IR drop
were then run again on the same layout (``--only power,ir``) and passed.

::

    figures: power_mw=72.229
    ir_drop_pct 0.2567, ir_drop_mv 1.797

The VDD drop fell from 0.506% to 0.26% with the logic's M5 straps at
1.08 um. The mutants check, run again alone (``--only mutants``), passed
too.

The structure check lists one constant output and 33 unread inputs of the
RTL (``reg_rsp_status[3]``, tied low, and register write data bits that the
slice does not keep). They need ``[[allow]]`` entries with their reasons in
the slice's configuration, which the layout does not set.

3. Program table
================

Only the structure check fails. ``axi_rresp[0]`` is never read, which the
RTL must allow for. ``scan_out[0]`` and ``scan_out[1]`` read as nets with
two drivers. The scan stitch moves each port onto its chain's last flop but
leaves the old net under the port's name, still driven by a buffer of the
RTL's tie cell.

::

    - scan_out[0] + NET net2518 + DIRECTION OUTPUT + USE SIGNAL
    - scan_out[0] ( _15262_ Y ) + USE SIGNAL ;

The stitch must rename or remove that net. The slice has no such net left,
because its tie drove the ports directly.

4. Top
======

The top's run read the routed partitions as hardened blocks and passed
routing, DRC, LVS, power, IR drop and every timing check but hold. Its
figures are listed below.

==================================  ===================
Figure                              ``whaleback_l1i``
==================================  ===================
Worst setup slack, SS               +4.5 ps
Worst setup slack, FF               +135.6 ps
Worst hold slack, SS                +20.8 ps
Worst hold slack, FF                -0.4 ps
Clock latency                       402 ps
Clock skew                          33 ps
Power                               116.0 mW (110 mW in macros)
IR drop, worst rail                 1.83% (limit 2.5%)
DRC markers (sampled windows)       0 of 385 windows
Cells, all levels                   82,324
Top cells (synthesized)             16,019
Standard-cell area, top             5,086 um2
==================================  ===================

Hold misses at the fast corner by 0.4 ps on two fetch request inputs into
slice 3.

::

    fail hold/func/FF: -0.000394 ns (at least 0), fetch_req_valid[13] to u_slice3/fetch_req_valid[1]; 2 of 13897 endpoints miss, by 0.000633 ns in all

Setup passes here with +4.5 ps, where the flow's own timing after routing
read -12.5 ps on the responses of slices 2 and 3 (run record 13). Sign-off
extracts afresh and sets each port budget from the mean arrival as it
computes it at each corner, so the two readings of these port paths differ
by 17 ps. The responses' three hold buffers stay in the layout either way.

The structure check lists 19 constant outputs, the AXI4 request fields that
the top drives as constants (``axi_araddr[0]`` and 18 more). They need
``[[allow]]`` entries with their reason. The levels check fails because
neither partition's run passed. The mutants check now catches all it needs,
so the pending row for it was removed.

5. Not checked
==============

The levels check of the top needs a passing run of each partition on the
same GDS and RTL, which neither has. The DRC deck ran on a sample of
windows at each level (a fifth of the die or 36 windows, whichever is
more). Both memories' views are typical only, so power, IR drop and every
path through them are estimates.
