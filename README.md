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

The picture is the top's routed database of run 53 (`make pictures-routed`).
Run 51 rebuilt every level from an empty build folder by `make signoff` at
commit `39fdf8f`, and run 53 rebuilt the top alone after its power grid
changed (commit `76de256`). The fetch slice and the program table give
SIGNOFF PASS (run 51). The top gives SIGNOFF OPEN (run 53): every check
passes but its static IR drop on VSS, which stands in `signoff/pending`.
The design is therefore **not yet signed off**.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`; run 51 is the
clean rebuild and whole sign-off of every level (`runs/17_clean_signoff.rst`).
Timing is sign-off's own, on extracted parasitics at the slow corner (SS,
0.63 V, 100 C) with 5% OCV derates and 27 ps of setup uncertainty, and hold
at the fast corner. Every path through a memory macro rests on its
typical-only view, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, slice / table / top | 0 ps at 0.888 ns | +5.9 / +29.6 / +8.5 ps | 51, 51, 53 |
| Hold WNS at FF, slice / table / top | 0 ps | +9.4 / +12.1 / +1.1 ps | 51, 51, 53 |
| Flat timing across the levels, both modes (`make flat-timing`) | 0 ps | setup +2.9 ps at SS, hold +5.2 ps at FF; against the flat mean of every register, setup -14.4 ps | 53 |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s | bench `test=workload`, 51 |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles | bench `test=workload` |
| L1.5 hit, miss port to first beat | 8 cycles | 7 cycles by the RTL's pipeline; the bench does not see this boundary | |
| Cells after synthesis, slice / table / top's own | 20,000 / 18,000 / 14,000 (estimates) | 14,301 / 9,145 / 16,019 | 51 |
| Utilization after the clock tree, slice / table | 54%, 2 points either side | 53.2% / 53.4% (56.5% / 55.3% routed) | 51 (`make metrics`) |
| SLVT share, slice / table / top | 25% at most | 11.0% / 5.1% / 11.4% (10.6% of the whole design) | 51, 53 (`make metrics`) |
| Static IR drop, slice / table | 0.5% | 0.28% / 0.14% | 51 |
| Static IR drop, top (405 mW in all) | 2.5% | VDD 2.18%, **VSS 2.91%** | 53 |
| Power, workload at TT, slice / table / whole | | 72.2 / 23.5 / 405 mW | 51, 53 |
| Router markers | 0 | 0 at every level | 51, 53 |
| DRC, sampled windows | no marker | no marker at any level, on sign-off's sample of windows (385 of 1,922 at the top) | 51, 53 |
| LVS | clean | clean at every level; the kit has no LVS deck, so sign-off traces the metal to the cells' pins | 51, 53 |
| Coverage, lines and branches | 90% | slice 99.6% / 99.5%, table 98.5% / 97.3%, top 98.9% / 98.0% | 51, 53 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | slice 28 / 18, table 27 / 17, top 27 / 18 (of 30 and 20) | 51, 53 |
| Scan shift, 14 chains, and four-state reset | pass | pass at every level | 53 |
| Sign-off | SIGNOFF PASS at every level | slice PASS, table PASS; top OPEN, IR drop on VSS | 51, 53 |

`FILL_LINES` is 3, the largest allowed value, because the three levels total
about 78,200 cells at synthesis against the 112,000 that the statement of
work plans (`runs/06_fill_lines.rst`).

## Frozen outlines

The RTL is frozen at tag `rtl-freeze-1`. The outlines below are frozen with
it (the plan, section 8.7); each core starts 1.08 um inside its die.

| Level | Die | Core |
|---|---|---|
| `fetch_slice` | 254.556 x 92.000 um | (1.080, 1.080) to (253.476, 90.720) um |
| `program_table` | 88.830 x 92.000 um | (1.080, 1.080) to (87.750, 90.720) um |
| `whaleback_l1i` | 612.360 x 306.180 um (0.187 mm2) | (1.080, 1.080) to (611.280, 304.830) um |

## Open items

Every known miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- The top's static drop on VSS is 2.91% against its 2.5% share, at a clock
  buffer in the route strip between the L1.5's east data macros and slice 1,
  where no M5 strap reaches the rows (run 53). VDD passes at 2.18%.
- Flat timing passes when the top's port budgets count from the register
  that the top was closed against. Counted from the mean arrival of every
  register, partitions included, the fetch response outputs miss setup by
  up to 14.4 ps and the slices' fetch inputs have 0.5 ps of hold left
  (`runs/17_clean_signoff.rst`).
- The top's hold at FF has 1.1 ps in hand at sign-off and 5.2 ps flat; the
  flow's timer reads about 4 ps more hold and 3 ps more setup than sign-off
  at the top (`runs/16_timing_eco.rst`).
- The stale-fill erratum of the interface specification (section 8.1) is in
  this RTL on purpose; its fix comes as a change to the fetch slice.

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

## Building and testing

The project needs the synthesis, router, simulator and equivalence tools
described in `tools/README.rst`, the machine's `signoff` command (the
project's sign-off, used as installed), OpenROAD for pictures, Verilator,
KLayout, and rumur for `make model`. `build/` holds every result and can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each level in turn, flat timing, metrics, scan shift and reset simulations |
| `make ci` | The checks of every landing, as CI runs them (`.ci/run`) |
| `make synth-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `gds-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`); `route-LEVEL` ends with the timing ECO |
| `make signoff-LEVEL` | The whole sign-off of one level, with `--record` |
| `make flat-timing`, `make metrics` | Flat timing across the levels; utilization, SLVT share, clock arrival and fetch rate |
| `make scan-shift`, `make reset-x` | Scan shift through every chain and the four-state reset, on the routed netlists |
| `make views-PARTITION` | A partition's LEF and Liberty views from its routed database |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets of the partitions |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures`, `make pictures-routed` | The layout pictures in `doc/images/` |

Each project check has a fault target that must see it fail
(`check-floorplan-fault`, `check-gates-fault`, `scan-shift-fault`,
`reset-x-fault`, `flat-timing-fault`, `metrics-fault`).
