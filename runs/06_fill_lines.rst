==============================
Run 12: fill-buffer lines
==============================

1. Decision
===========

The statement of work sizes the design at about 112,000 placed cells and
accepts 1 to 3 fill-buffer lines a slice. The first synthesis of every level
(runs 2 to 4) came out well under the plan's estimates, so ``FILL_LINES`` of
``fetch_slice`` was raised from 2 to 3, the largest allowed value and the one
nearest the mission's size. Each line adds two 256-bit beat registers, their
tags and their compare logic to every slice.

2. Cell counts
==============

The counts below are synthesis cells without macros, with the slice counted
four times. The first counts are those of runs 2 to 4. The other columns were
taken from the RTL as it stood when the parameter was changed.

=================  ============  ================  ================
Level              First count   FILL_LINES = 2    FILL_LINES = 3
=================  ============  ================  ================
``fetch_slice``    13,261        13,114            13,869
``program_table``  9,016         9,151             9,151
``whaleback_l1i``  13,516        13,583            13,583
Total              75,576        75,190            78,210
Share of 112,000   67%           67%               70%
=================  ============  ================  ================

The third line adds 755 cells to each slice, 3,020 in all, and brings the
slice to 4,113 registers. No allowed value reaches the mission's size, and no logic was added
to close the gap.

3. Consequences
===============

The slice outline was derived again from the larger cell area (run record
7). The partitions and the top stay far inside their sign-off cell limits.
