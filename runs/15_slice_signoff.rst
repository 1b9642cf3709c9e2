==============================
Run 45: the slice signs off
==============================

1. Result
=========

The fetch slice's whole sign-off passes on the routed layout of run 33, with
no pending row:

::

    SIGNOFF PASS fetch_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The layout is the one of runs 33 and 35. Only the configuration and the
record changed between run 35 and this run.

2. Cause and fix
================

Run 35 failed on four checks. Structure listed one constant output
(``reg_rsp_status[3]``) and 33 unread inputs (``reg_req_wdata`` and
``retire_free``). The slice answers only status codes 0 to 4, its registers
are read-only, and it ends a retirement on ``retire_valid``, so each item
received an ``[[allow]]`` entry with that reason in the slice's
configuration. Power, IR drop and mutants had stopped because the bench's
vectors were rewritten in the working tree during the run.

A second whole run passed those three and failed only the record check,
because run 35 had written no power figure to ``runs/signoff.csv``. A run of
the power check alone with ``--record`` wrote it (72.2 mW), and this run
compared every figure with the record.

==================================  ===========  ===========
Figure                              Run 35       Run 45
==================================  ===========  ===========
Failed checks                       4            0
Worst setup slack, SS               +5.8 ps      +5.8 ps
Worst hold slack, FF                +2.5 ps      +2.5 ps
Power, workload                     not run      72.2 mW
IR drop, worst rail                 not run      0.26%
Mutants, all and control            not run      passed
==================================  ===========  ===========

3. Not checked
==============

The slice is not timed flat with the top, so its port paths rest on the
partition budgets. The memories' timing and power rest on typical-only
views and are estimates.
