==================
Whaleback-L1I runs
==================

Every run that decided something is listed below, in order, with a record
of its own where one is named. Slack is setup slack at the slow corner (SS,
0.63 V, 100 C) with OCV derates and 27 ps of uncertainty, with ideal clocks
up to placement. Overflow and DRC count need a global and a detailed route,
which no run has reached yet. Area is standard-cell area without macros.
Figures through a memory macro rest on its typical-only view and are
estimates.

===  =============  ===================  ======  =======  =======  ========  ===  ==========  ==============================
Run  Level          Stage                WNS ps  TNS ps   Hold ps  Overflow  DRC  Area um2    Record
===  =============  ===================  ======  =======  =======  ========  ===  ==========  ==============================
1    fetch_slice    placement, stand-in  0       0        n/a      n/a       n/a  1,635       ``01_stand_in.rst``
2    fetch_slice    synthesis            -295    -68,323  n/a      n/a       n/a  13,687 [1]  ``02_first_synthesis.rst``
3    program_table  synthesis            -480    n/a      n/a      n/a       n/a  4,222 [1]   ``02_first_synthesis.rst``
4    whaleback_l1i  synthesis            -96     -3,561   n/a      n/a       n/a  24,748 [1]  ``02_first_synthesis.rst``
5    fetch_slice    placement            +21.6   0        n/a      n/a       n/a  2,489       ``03_slice_outline.rst``
6    program_table  placement            0       0        n/a      n/a       n/a  1,815       ``04_table_outline.rst``
7    whaleback_l1i  placement            -354.2  -98,534  n/a      n/a       n/a  4,181       ``05_top_budgets.rst``
8    fetch_slice    placement            +43.7   0        n/a      n/a       n/a  2,474       ``03_slice_outline.rst``
9    program_table  placement            +54.5   0        n/a      n/a       n/a  1,855       ``04_table_outline.rst``
10   whaleback_l1i  placement            -247.0  -9,604   n/a      n/a       n/a  4,118       ``05_top_budgets.rst``
11   fetch_slice    clock tree           +3.6    0        +10.0    n/a       n/a  n/a         none
12   fetch_slice    synthesis            -91.3   -13,637  n/a      n/a       n/a  13,888 [1]  ``06_fill_lines.rst``
13   fetch_slice    clock tree           +2.1    0        -5.8     n/a       n/a  2,880       ``07_slice_utilization.rst``
14   fetch_slice    clock tree           +2.5    0        +7.0     n/a       n/a  2,878       ``07_slice_utilization.rst``
15   program_table  clock tree           +13.6   0        +10.0    n/a       n/a  1,949       ``08_table_column.rst``
16   whaleback_l1i  clock tree           +1.5    0        -0.3     n/a       n/a  4,412       ``09_top_floorplan.rst``
17   whaleback_l1i  clock tree           -30.3   -34.6    +1.0     n/a       n/a  4,435       ``09_top_floorplan.rst``
18   whaleback_l1i  clock tree           -8.8    -8.8     +2.1     n/a       n/a  4,401       ``09_top_floorplan.rst``
19   whaleback_l1i  clock tree           +0.4    0        +4.9     n/a       n/a  4,371       ``09_top_floorplan.rst``
20   whaleback_l1i  clock tree           +3.4    0        +3.0     n/a       n/a  4,388       ``10_clock_stage.rst``
21   all            CI, clean clone      n/a     n/a      n/a      n/a       n/a  n/a         ``11_ci_mutants.rst``
===  =============  ===================  ======  =======  =======  ========  ===  ==========  ==============================

Hold is the worst hold slack at the fast corner after the clock tree. Runs
12 on carry three fill-buffer lines, and the top runs 16 on carry the RTL
with the L1.5 pair registers and the partitions' views written after their
clock trees.

[1] Synthesis area includes the macros. Synthesis slack is synthesis's own
timing of the netlist without wires or repair; placement repairs it.
