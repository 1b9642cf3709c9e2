==============================
Run 2 to 4: first synthesis
==============================

1. Cell counts
==============

Each level was synthesized as soon as its RTL had a body, with the slow
corner of the LVT, RVT and SLVT libraries, registers kept under their RTL
names and polarity, and DFFHQx4 barred so that every register has a scan
twin. The counts below are standard cells without macros, against the
plan's estimates.

=================  ==========  =============  ========  =========  ==========
Level              Estimate    First count    Share     Registers  Latest
=================  ==========  =============  ========  =========  ==========
``fetch_slice``    20,000      13,261         66%       3,582      13,114
``program_table``  18,000      9,016          50%       2,952      9,151
``whaleback_l1i``  14,000      13,516         97%       3,719      13,583
=================  ==========  =============  ========  =========  ==========

The latest column is the synthesis of the RTL as it stood at the end of this
work. Every level is well inside its sign-off cell limit (twice the
estimate).

2. Consequences
===============

The two partitions are much smaller than planned. The slice's outline is set
by its ten macros and its pins rather than by its cells (run record 3), and
the program table's outline was made to follow its cells (run record 4).

3. Not checked
==============

The synthesis slack in the run table is synthesis's own timing without
wires or repair. It is not a judgement of the RTL: the placed slice and
program table meet timing.
