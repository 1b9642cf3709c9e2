==========================================
Runs 14, 15 and 20: clock stage and proof
==========================================

1. Result
=========

Every level now runs through its clock stage: the tree is built with 30 ps
of skew allowed, the constraints are read again against the tree's mean
arrival, and setup and then hold (10 ps of margin, fast corner loaded) are
repaired. The partitions' views for the top are written from this stage, so
the top sees their insertion delays. The figures below are at the slow
corner (SS, 0.63 V, 100 C) unless marked, in ps.

==============================  ===================  ===================  ===================
Figure                          ``fetch_slice``      ``program_table``    ``whaleback_l1i``
==============================  ===================  ===================  ===================
Cells (synthesis)               13,869               9,149                16,033
Utilization, placed             50.6%                50.6%                n/a
Utilization, clock stage        53.3%                52.8%                n/a
Worst setup slack, placed       +19.8                +20.7                -26.2
Total negative slack, placed    0                    0                    -26.2
Worst setup slack, clock        +2.5                 +13.6                +3.4
Total negative slack, clock     0                    0                    0
Worst hold slack, clock, SS     +14.7                +22.8                +32.1
Worst hold slack, clock, FF     +7.0                 +10.0                +3.0
SLVT share, clock stage         10.9%                3.8%                 8.3%
==============================  ===================  ===================  ===================

The placed target of -44 ps is met at every level. The only placed miss is
the top's L1.5 pair read path (run record 9). The top has no utilization
target, since its cells fill only about 10% of the room the partitions
leave.

2. Proof of the slice
=====================

The equivalence check of the slice first ran on its placed and clock-stage
netlists with three fill-buffer lines, and gave no answer within its 20
minutes on either, nor on the synthesized netlist.

::

    diagnosis: no trace: runs made paired registers differ, but no port showed it; 41 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The differing points all read the fill buffer by its line index. With three
lines that index has two bits, and its fourth value names no line, which
the RTL reads as X and synthesis sets to some value. The check treated that
X as a free input that the netlist had to follow. Told that an X of the RTL
may take any value, as sign-off's own RTL check does, it proves the
clock-stage netlist in seconds. CI now proves the netlist after the clock
stage, the last of its flow.

3. Not checked
==============

The clock trees are built on placement parasitics. No level has been
routed, so the hold margins at the fast corner (3.0 ps at the top) are not
yet extracted figures, and every path through a memory macro rests on its
typical-only view.
