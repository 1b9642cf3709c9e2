# Whaleback-L1I

Whaleback-L1I is the instruction cache of one four-core shader cluster. It
caches instructions by program handle and offset, serves sixteen sub-core fetch
ports with a 5-cycle hit and two fetches a cycle per core, shares a 64 KB L1.5
between the four cores, and fills from the L2 fabric over a 256-bit AXI4 read
master. A register ring on its own 200 MHz clock loads the program table and
retires handles. It is built in ASAP7 at 1.125 GHz as a top level
(`whaleback_l1i`) with two hardened partitions, `fetch_slice` (placed four
times) and `program_table`, and 53 SRAM macros.

![The routed top level: four slices north and south, the program table at the west end of the middle band, the L1.5 macros around the center](doc/images/whaleback_l1i_route.png)

The picture is the top's routed database of run 64 (`make pictures-routed`).
Run 58 rebuilt every level from a fresh clone in an empty build folder by
`make signoff` (commits `1440828` and `7768c0e`, `runs/19_clean_rebuild.rst`).
The fetch slice and the program table give SIGNOFF PASS there. Two fixes
followed, each proven on run 58's databases: the partitions' views write
their supply pins in pieces, so that the top's IR-drop check draws each
partition's current along its pins (run 63), and the top's clock balance
reads each partition's register arrival at the slew of its clock pin (run
64). Run 64 rebuilt the top at commit `8083064` from run 58's partitions and
ran the rest of `make signoff` on it: the top gives SIGNOFF PASS (29 checks
passed), and flat timing passes in both modes at SS, TT and FF. No single `make signoff` from a fresh clone has yet
run at the final commit, so the design is **not yet signed off**.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`. Timing is
sign-off's own, on extracted parasitics at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 27 ps of setup uncertainty, and hold at the
fast corner. Every path through a memory macro rests on its typical-only
view, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, slice / table / top | 0 ps at 0.888 ns | +6.6 / +30.9 / +3.6 ps | 58, 58, 64 |
| Hold WNS at FF, slice / table / top | 0 ps | +10.3 / +12.1 / +7.6 ps | 58, 58, 64 |
| Flat timing across the levels against the mean of every register, both modes (`make flat-timing`) | 0 ps | setup +1.6 ps at SS, hold +5.6 ps at FF (run 58: setup -3.5 ps) | 64 |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s | bench `test=workload`, 58 |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles | bench `test=workload` |
| L1.5 hit, slice miss port to first fill beat, no contention | 8 cycles | 7 cycles (`make l15-bound`, 37 misses timed) | 58 |
| Cells after synthesis, slice / table / top's own | 20,000 / 18,000 / 14,000 (estimates) | 14,301 / 9,145 / 16,019 | 58 |
| Utilization, slice / table | 54% (the plan judges it after the clock tree, 2 points either side) | 53.2% / 53.4% after the clock tree (56.7% / 55.3% routed) | 58 (`make metrics`) |
| SLVT share, slice / table / top | 25% at most | 11.0% / 5.1% / 10.5% (10.3% of the whole design) | 58, 64 (`make metrics`) |
| Static IR drop, slice / table | 0.5% | 0.28% / 0.14% | 58 |
| Static IR drop, top, from the 50 um bump grid | 2.5% | VDD 0.69%, VSS 0.72% | 64 |
| Power, workload at TT, slice / table / whole | | 72.3 / 23.5 / 405 mW | 58, 64 |
| Router markers | 0 | 0 at every level | 58, 64 |
| DRC, sampled windows | no marker | no marker at any level, on sign-off's sample of windows (385 of 1922 at the top) | 58, 64 |
| LVS | clean | clean at every level; the kit has no LVS deck, so sign-off traces the metal to the cells' pins | 58, 64 |
| Coverage, lines and branches | 90% | slice 99.6% / 99.5%, table 98.5% / 97.3%, top 98.9% / 98.0% | 58, 64 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | slice 28 / 18, table 27 / 17, top 27 / 18 (of 30 and 20) | 58, 64 |
| Scan shift, 14 chains, and four-state reset | pass | pass at every level | 64 |
| Stale-fill ECO, cells changed | 2% of the slice | 143 cells, 0.997% (on run 51's slice) | 60 |
| Sign-off | SIGNOFF PASS at every level | slice PASS, table PASS, top SIGNOFF PASS | 58, 64 |

`FILL_LINES` is 3, the largest allowed value, because the three levels total
about 82,000 cells at synthesis against the 112,000 that the statement of
work plans (`runs/06_fill_lines.rst`).

## Frozen outlines

The RTL is frozen as of commit `bf225a1` (its files have not changed since
commit `6461d9e`). The outlines below are frozen with it (the plan, section
8.8); each core starts 1.08 um inside its die.

| Level | Die | Core |
|---|---|---|
| `fetch_slice` | 254.556 x 92.000 um | (1.080, 1.080) to (253.476, 90.720) um |
| `program_table` | 88.830 x 92.000 um | (1.080, 1.080) to (87.750, 90.720) um |
| `whaleback_l1i` | 612.360 x 306.180 um (0.187 mm2) | (1.080, 1.080) to (611.280, 304.830) um |

## Open items

`signoff/pending` holds no row. What is still open:

- The whole of `make signoff` has not run from a fresh clone at the final
  commit: run 58 built every level and signed off the partitions at
  `1440828`, and runs 63 and 64 rebuilt only the top, against run 58's
  partitions, after the two fixes above (`runs/19_clean_rebuild.rst`).
- The stale-fill erratum of the interface specification (section 8.1) is in
  the frozen RTL on purpose. Its fix is laid into run 51's slice as an ECO
  (`eco/`, `make eco-route-fetch_slice`, run 60) and passes the part of
  sign-off that was run on it; the top with the ECO slices, the ECO's whole
  sign-off and the hand-off of the ECO design are not done.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wb_` top, `fs_` slice, `pt_` program table |
| `tb/` | Self-checking top-level testbench, its vectors and the macro models; `tb/gate/` holds the gate-level scan and reset benches |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, placement, clock, routing, timing ECO and view scripts, run by the router; flat timing and metrics |
| `designs/`, `design.json` | Design descriptions of the partitions and the top |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Interface specification, plan, budgets, review table, verification plan, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | The stale-fill change as patches to a copy of the checkout |

## Building and testing

The project needs the synthesis, router, simulator and equivalence tools
described in `tools/README.rst`, the machine's `signoff` command (the
project's sign-off, used as installed), OpenROAD for pictures, Verilator,
KLayout, and rumur for `make model`. `build/` holds every result and can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each level in turn, flat timing, metrics, scan shift and reset simulations, the L1.5 hit bound and the fault cases; it keeps going past a miss and fails at the end |
| `make ci` | The checks of every landing, as CI runs them (`.ci/run`) |
| `make synth-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `gds-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`); `route-LEVEL` ends with the timing ECO |
| `make signoff-LEVEL` | The whole sign-off of one level, with `--record` |
| `make flat-timing`, `make metrics` | Flat timing across the levels; utilization, SLVT share, clock arrival and fetch rate |
| `make scan-shift`, `make reset-x` | Scan shift through every chain and the four-state reset, on the routed netlists |
| `make views-PARTITION` | A partition's LEF and Liberty views from its routed database |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets of the partitions |
| `make l15-bound` | The L1.5 hit bound, measured at the slices' miss and fill ports |
| `make handoff`, `make budgets` | Hand-off views of every level; the generated partition budgets and pin orders in `doc/generated/` |
| `make eco-source`, `eco-route-fetch_slice`, `eco-equiv-fetch_slice`, `eco-signoff` | The stale-fill ECO: patched copy, layout stage on the frozen slice, equivalence, sign-off |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures`, `make pictures-routed` | The layout pictures in `doc/images/` |

Each project check has a fault target that must see it fail
(`check-floorplan-fault`, `check-gates-fault`, `scan-shift-fault`,
`reset-x-fault`, `flat-timing-fault`, `metrics-fault`, `l15-bound-fault`).
