==================
Whaleback-L1I runs
==================

Every run that decided something is listed below, in order, with a record
of its own where one is named. Slack is setup slack at the slow corner (SS,
0.63 V, 100 C) with OCV derates and 27 ps of uncertainty, with ideal clocks
up to placement. Overflow is counted in tracks past the global router's
reserve after the repair at global route, and DRC is the router's marker
count. Area is standard-cell area without macros.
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
22   program_table  global route         +21.4   0        +11.3    296       n/a  1,992       ``12_partition_routes.rst``
23   fetch_slice    global route         +2.8    0        +2.7     465       n/a  2,957       ``12_partition_routes.rst``
24   program_table  global route         +19.5   0        +11.3    0         n/a  1,991       ``12_partition_routes.rst``
25   fetch_slice    global route         +8.2    0        +5.9     31        n/a  2,970       ``12_partition_routes.rst``
26   fetch_slice    global route         +4.6    0        +2.6     16        n/a  3,049       ``12_partition_routes.rst``
27   fetch_slice    global route         +11.3   0        +3.4     14        n/a  2,972       ``12_partition_routes.rst``
28   fetch_slice    route, sign-off      +10.1   0        +9.6     8         0    2,991       ``12_partition_routes.rst``
29   program_table  route                +26.2   0        +6.1     0         0    1,980       ``12_partition_routes.rst``
30   program_table  route                +39.6   0        +8.5     0         0    2,008       ``12_partition_routes.rst``
31   fetch_slice    route                +7.7    0        +5.6     4         0    2,988       ``12_partition_routes.rst``
32   program_table  route                +47.2   0        +9.7     2         0    2,019       ``12_partition_routes.rst``
33   fetch_slice    route                +5.2    0        +4.3     30        0    3,029       ``12_partition_routes.rst``
34   program_table  route                +22.5   0        +11.2    1         0    2,039       ``12_partition_routes.rst``
35   fetch_slice    sign-off             +5.8    0        +2.5     n/a       n/a  3,002       ``14_first_signoff.rst``
36   program_table  sign-off             +19.2   0        +10.6    n/a       n/a  2,000       ``14_first_signoff.rst``
37   whaleback_l1i  global route         -206.7  -12,812  -95.2    13,529    n/a  n/a         ``13_top_route.rst``
38   whaleback_l1i  global route         -196.8  -17,126  -13.4    2,826     n/a  6,549       ``13_top_route.rst``
39   whaleback_l1i  global route         -94.9   -3,782   -0.5     3,314     n/a  n/a         ``13_top_route.rst``
40   whaleback_l1i  global route         -139.8  -28,459  +11.0    5         n/a  6,906       ``13_top_route.rst``
41   whaleback_l1i  global route         -200.3  -1,836   -24.7    171       n/a  7,265       ``13_top_route.rst``
42   whaleback_l1i  route                -23.4   -89      +11.0    16        37   5,300       ``13_top_route.rst``
43   whaleback_l1i  route                -12.5   -4,838   +5.9     16        0    5,300       ``13_top_route.rst``
44   whaleback_l1i  sign-off             +4.5    0        -0.4     n/a       n/a  5,086       ``14_first_signoff.rst``
45   fetch_slice    sign-off             +5.8    0        +2.5     n/a       n/a  3,002       ``15_slice_signoff.rst``
46   fetch_slice    timing ECO           +7.4    0        +10.4    27        0    3,092       ``16_timing_eco.rst``
46   program_table  timing ECO           +31.2   0        +12.6    1         0    2,041       ``16_timing_eco.rst``
47   whaleback_l1i  sign-off, slack      -2.7    n/a      -1.0     11        0    4,830       ``16_timing_eco.rst``
48   whaleback_l1i  sign-off, slack      -2.4    n/a      -0.5     11        0    4,830       ``16_timing_eco.rst``
49   whaleback_l1i  sign-off, slack      -4.3    n/a      passes   7         0    n/a         ``16_timing_eco.rst``
50   whaleback_l1i  sign-off, slack      +0.2    0        +5.8     7         0    4,840       ``16_timing_eco.rst``
51   fetch_slice    sign-off             +5.9    0        +9.4     27        0    3,065       ``17_clean_signoff.rst``
51   program_table  sign-off             +29.6   0        +12.1    1         0    2,003       ``17_clean_signoff.rst``
51   whaleback_l1i  sign-off             +8.6    0        +0.4     9         0    5,200       ``17_clean_signoff.rst``
52   whaleback_l1i  sign-off, IR         n/a     n/a      n/a      17        0    5,147       ``17_clean_signoff.rst``
53   whaleback_l1i  sign-off             +8.5    0        +1.1     22        0    5,170       ``17_clean_signoff.rst``
54   whaleback_l1i  global route         -70.9   -13,645  -28.5    983       n/a  5,565       ``17_clean_signoff.rst``
55   whaleback_l1i  sign-off, slack      +6.7    0        -0.3     9         0    n/a         ``18_top_closure.rst``
56   whaleback_l1i  sign-off, slack      +4.1    0        -0.3     9         0    n/a         ``18_top_closure.rst``
57   whaleback_l1i  sign-off, slack, IR  +2.5    0        +0.7     9         0    4,989       ``18_top_closure.rst``
58   fetch_slice    sign-off             +6.6    0        +10.3    27        0    3,075       ``19_clean_rebuild.rst``
58   program_table  sign-off             +30.9   0        +12.1    1         0    2,002       ``19_clean_rebuild.rst``
58   whaleback_l1i  timing ECO, flat     +1.2    0        +5.2     97        0    5,089       ``19_clean_rebuild.rst``
59   whaleback_l1i  sign-off, IR         n/a     n/a      n/a      n/a       n/a  4,989       ``19_clean_rebuild.rst``
60   fetch_slice    ECO, sign-off part   +6.4    0        +9.4     n/a       0    n/a         ``20_slice_eco.rst``
61   whaleback_l1i  sign-off, IR         n/a     n/a      n/a      n/a       n/a  4,989       ``19_clean_rebuild.rst``
62   whaleback_l1i  sign-off, IR         n/a     n/a      n/a      n/a       n/a  4,989       ``19_clean_rebuild.rst``
63   whaleback_l1i  sign-off             +5.8    0        +6.1     97        0    4,875       ``19_clean_rebuild.rst``
64   whaleback_l1i  sign-off             +3.6    0        +7.6     97        0    4,871       ``19_clean_rebuild.rst``
65   fetch_slice    sign-off             +6.6    0        +10.3    27        0    3,075       ``21_eco_release.rst``
65   program_table  sign-off             +30.9   0        +12.1    1         0    2,002       ``21_eco_release.rst``
65   whaleback_l1i  sign-off             +3.6    0        +7.6     97        0    4,871       ``21_eco_release.rst``
66   whaleback_l1i  ECO, global route    -31.3   -3,916   +11.4    n/a       n/a  n/a         ``21_eco_release.rst``
67   fetch_slice    ECO, sign-off        +6.3    0        +11.0    n/a       0    3,076       ``21_eco_release.rst``
68   fetch_slice    sign-off             +6.6    0        +10.3    27        0    3,075       ``21_eco_release.rst``
68   program_table  sign-off             +30.9   0        +12.1    1         0    2,002       ``21_eco_release.rst``
68   whaleback_l1i  sign-off             +3.6    0        +7.6     97        0    4,871       ``21_eco_release.rst``
68   fetch_slice    ECO, sign-off        +6.3    0        +11.0    n/a       0    3,076       ``21_eco_release.rst``
68   whaleback_l1i  ECO, sign-off        +3.3    0        +7.8     n/a       0    4,874       ``21_eco_release.rst``
69   whaleback_l1i  ECO, sign-off        +3.3    0        +7.8     n/a       0    4,874       ``21_eco_release.rst``
70   fetch_slice    sign-off             +6.6    0        +10.3    27        0    3,075       ``22_release.rst``
70   program_table  sign-off             +30.9   0        +12.1    1         0    2,002       ``22_release.rst``
70   whaleback_l1i  sign-off             +3.6    0        +7.6     97        0    4,871       ``22_release.rst``
70   fetch_slice    ECO, release         +6.3    0        +11.0    n/a       0    3,076       ``22_release.rst``
70   whaleback_l1i  ECO, release         +3.3    0        +7.8     n/a       0    4,874       ``22_release.rst``
71   fetch_slice    sign-off             +6.6    0        +10.3    27        0    3,075       ``23_error_retry.rst``
71   fetch_slice    ECO, release         +6.3    0        +11.0    n/a       0    3,076       ``23_error_retry.rst``
71   whaleback_l1i  ECO, release         +3.3    0        +7.8     n/a       0    4,874       ``23_error_retry.rst``
72   fetch_slice    final, flow          +3.4    0        +5.2     n/a       0    3,109       ``24_spare_cells.rst``
72   program_table  final, flow          +15.4   0        +13.0    n/a       0    2,066       ``24_spare_cells.rst``
72   fetch_slice    metal ECO, flow      -76.6   -516     +5.2     n/a       0    3,109       ``25_metal_eco.rst``
73   fetch_slice    final, flow          +2.5    0        +12.6    n/a       0    3,129       ``24_spare_cells.rst``
73   fetch_slice    metal ECO, flow      -38.5   -76      -7.2     n/a       0    3,129       ``25_metal_eco.rst``
74   fetch_slice    metal ECO, flow      -7.1    -7       +5.0     n/a       0    3,129       ``25_metal_eco.rst``
75   fetch_slice    metal ECO, flow      +2.5    0        +6.0     n/a       0    3,129       ``25_metal_eco.rst``
75   whaleback_l1i  final, flow          +3.9    0        +5.5     n/a       0    5,032       ``24_spare_cells.rst``
76   fetch_slice    final, flow          +1.4    0        +10.7    n/a       0    3,183       ``24_spare_cells.rst``
76   program_table  final, flow          +7.5    0        +12.3    1         0    2,071       ``24_spare_cells.rst``
76   whaleback_l1i  final, flow          +0.9    0        +0.3     n/a       0    5,123       ``24_spare_cells.rst``
76   fetch_slice    metal ECO, flow      +1.4    0        +8.0     n/a       0    3,183       ``25_metal_eco.rst``
77   fetch_slice    final, flow          +8.4    0        +13.0    52        0    3,169       ``24_spare_cells.rst``
77   fetch_slice    sign-off             +7.6    0        +13.0    52        0    3,141       ``26_base11_signoff.rst``
77   program_table  sign-off             +9.5    0        +13.0    1         0    2,032       ``26_base11_signoff.rst``
77   whaleback_l1i  final, flow          +4.8    0        +6.6     53        0    5,351       ``26_base11_signoff.rst``
77   fetch_slice    metal ECO, flow      +8.2    0        +9.0     n/a       0    3,169       ``25_metal_eco.rst``
78   fetch_slice    metal ECO, flow      +6.8    0        +9.6     n/a       0    3,169       ``25_metal_eco.rst``
79   whaleback_l1i  final, flow          +4.8    0        +6.6     53        0    5,351       ``26_base11_signoff.rst``
79   whaleback_l1i  sign-off             +4.5    0        +6.2     53        0    5,137       ``26_base11_signoff.rst``
79   fetch_slice    ECO, sign-off        +7.3    0        +9.5     n/a       0    3,141       ``26_base11_signoff.rst``
79   whaleback_l1i  ECO, sign-off        +4.5    0        +6.2     n/a       0    5,137       ``26_base11_signoff.rst``
81   whaleback_l1i  final, flow          +5.5    0        +6.6     n/a       0    5,166       ``28_flat_outputs.rst``
82   fetch_slice    sign-off             +7.6    0        +13.0    52        0    3,141       ``28_flat_outputs.rst``
82   program_table  sign-off             +9.5    0        +13.0    1         0    2,032       ``28_flat_outputs.rst``
82   whaleback_l1i  sign-off             +4.5    0        +6.2     53        0    5,137       ``28_flat_outputs.rst``
82   fetch_slice    ECO, release         +7.3    0        +9.5     n/a       0    3,141       ``28_flat_outputs.rst``
82   whaleback_l1i  ECO, release         +4.5    0        +6.2     n/a       0    5,137       ``28_flat_outputs.rst``
83   whaleback_l1i  final, flow          +5.5    0        +6.6     n/a       0    5,168       ``28_flat_outputs.rst``
84   whaleback_l1i  ECO, sign-off        +4.5    0        +6.2     n/a       0    4,954       ``28_flat_outputs.rst``
85   fetch_slice    sign-off             +7.6    0        +13.0    52        0    3,141       ``29_release11.rst``
85   program_table  sign-off             +9.5    0        +13.0    1         0    2,032       ``29_release11.rst``
85   whaleback_l1i  sign-off             +4.5    0        +6.2     53        0    4,954       ``29_release11.rst``
85   fetch_slice    ECO, release         +7.3    0        +9.5     n/a       0    3,141       ``29_release11.rst``
85   whaleback_l1i  ECO, release         +4.5    0        +6.2     n/a       0    4,954       ``29_release11.rst``
86   fetch_slice    final, flow          +7.4    0        +11.6    39        0    3,113       ``30_release12.rst``
86   program_table  final, flow          +7.5    0        +12.3    1         0    2,071       ``30_release12.rst``
86   whaleback_l1i  final, flow          +9.4    0        +3.6     14        0    5,198       ``30_release12.rst``
87   fetch_slice    final, flow          +9.3    0        +9.9     12        0    3,089       ``30_release12.rst``
87   program_table  final, flow          +5.0    0        +12.4    8         0    2,086       ``30_release12.rst``
87   whaleback_l1i  final, flow          +7.9    0        +2.8     20        0    5,428       ``30_release12.rst``
88   fetch_slice    sign-off             +13.4   0        +10.7    12        0    3,062       ``30_release12.rst``
88   program_table  sign-off             +4.8    0        +12.4    8         0    2,047       ``30_release12.rst``
88   whaleback_l1i  sign-off             +6.1    0        +2.7     20        0    5,214       ``30_release12.rst``
89   fetch_slice    final, flow          +1.9    0        +10.5    30        0    3,159       ``31_release13.rst``
89   program_table  final, flow          +5.0    0        +12.4    8         0    2,086       ``31_release13.rst``
89   whaleback_l1i  final, flow          +5.4    0        +6.4     10        0    5,258       ``31_release13.rst``
90   fetch_slice    sign-off             +1.5    0        +10.6    30        0    3,131       ``31_release13.rst``
90   program_table  sign-off             +4.8    0        +12.4    8         0    2,047       ``31_release13.rst``
90   whaleback_l1i  sign-off             +5.6    0        +6.3     10        0    5,044       ``31_release13.rst``
===  =============  ===================  ======  =======  =======  ========  ===  ==========  ==============================

Hold is the worst hold slack at the fast corner after the clock tree, and
from run 22 on after the stage named. Runs 12 on carry three fill-buffer
lines, and the top runs 16 on carry the RTL with the L1.5 pair registers.
The top's views of the partitions were written after the partitions' clock
trees up to run 20, and from their routed databases from run 37 on. The top's
overflow is that of its first global route, before repair, and runs 38 to
41 give setup and hold after the repair at global route (run 37 was stopped
during repair, so its figures are from before it). Runs 35, 36, 44 and 45 give
sign-off's own figures, and runs 47 to 50 those of its slack check alone.
Runs 46 to 50 give the router's figures after the timing ECO where sign-off
ran no slack check. Run 51 rebuilt every level from an empty build folder;
runs 52 to 57 rebuilt only the top against run 51's partitions. Run 54's
overflow counts edges short of tracks, where it stopped. Runs 55 to 57 ran
sign-off's slack check (and run 57 its power and IR checks) alone. Runs 59,
61 and 62 are IR checks of run 57's top with other grids or views; runs 63
and 64 rebuilt the top against run 58's partitions. Run 65 rebuilt every
level from a fresh clone and repeated runs 58 and 64 bit for bit, so its
overflow is theirs. Runs 66 and 67 carry the stale-fill ECO: run 66 laid
the top out again (stopped at global route), and run 67's top is the
frozen routed top with its timing ECO run again. Run 68 rebuilt both designs
from a fresh clone; its frozen levels record the same sign-off figures as
runs 58, 64 and 65, whose overflow they carry here, and its ECO slice repeats
run 67's. Run 68's
ECO top sign-off failed because three checks could not run (its
synthesized netlist was missing); run 69 ran it again after the fix. Run 70
is release 1.0: ``make signoff`` from a fresh clone, whose DEF and GDS equal
run 68's at every level of both designs, with the ECO configurations under
the release bars. Run 71 signed off again, on run 70's databases, the
three configurations whose bench gained the ``error_retry`` rounds.
Runs 72 to 79 build base 1.1, with spare cells, in this checkout's build
folder: "flow" rows give the flow's own slack at the open extractor's
parasitics, and "metal ECO" rows the ECO slice's, at the same extraction.
Overflow is given only where the global-route log was kept; later runs
replaced the others. Run 79 ran only the top's timing ECO again, on run
77's routed top, and every sign-off of base 1.1's partitions is run 77's.
Run 80 times CI and builds no layout. Run 81 is try c of run record 28 on
run 79's routed top, whose logs were lost with the machine that ran it.
Runs 82 and 85 are ``make signoff`` from fresh clones; run 83 ran only the
top's timing ECO again, on run 82's routed top, and run 84 signed off the
ECO top on run 83's layout. Run 86 laid out every level with the stale-fill block in
the RTL and run 87 with the RTL mends, in scratch build folders; run 88 is
release 1.2, ``make signoff`` from a fresh clone. Run 89 laid out every
level with the bank turn of release 1.3 in this checkout's build folder,
and run 90 is release 1.3, ``make signoff`` from a fresh clone, whose final
DEFs equal run 89's at every level, so its overflow is run 89's.

[1] Synthesis area includes the macros. Synthesis slack is synthesis's own
timing of the netlist without wires or repair; placement repairs it.
