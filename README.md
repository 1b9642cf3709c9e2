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

The picture is the top's routed database of run 43 (`make pictures-routed`).
The design is **not signed off**. Every level is routed to GDS with no router
marker. The fetch slice gives SIGNOFF PASS (run 45); the program table and the
top still fail on the items in `signoff/pending`.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`. Timing is
sign-off's own, on extracted parasitics at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV derates and 27 ps of setup uncertainty, and hold at the fast
corner. Every path through a memory macro rests on its typical-only view, so
those figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup WNS slice / table / top | 0 ps at 0.888 ns | +5.8 / +19.2 / +4.5 ps | runs 35, 36, 44; `7d30a71` |
| Hold WNS at FF, slice / table / top | 0 ps | +2.5 / +10.6 / **-0.4** ps (2 endpoints) | runs 35, 36, 44; `7d30a71` |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s | bench `test=workload`, runs 35 and 44; `7d30a71` |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles | bench `test=workload`; `ab81643` |
| L1.5 hit, miss port to first beat | 8 cycles | 7 cycles by the RTL's pipeline; the bench does not see this boundary | `0154863` |
| Cells, `fetch_slice` | 20,000 (estimate) | 14,301 after synthesis | run 35; `7d30a71` |
| Cells, `program_table` | 18,000 (estimate) | 9,145 after synthesis | run 36; `7d30a71` |
| Cells, top's own logic | 14,000 (estimate) | 16,019 after synthesis | run 44; `7d30a71` |
| Utilization, `fetch_slice` / `program_table` | 54% | 55.3% / 55.2% routed | runs 33, 34; `7d30a71` |
| SLVT share, slice / table | 25% at most | 9.4% / 3.9% routed | runs 33, 34; `7d30a71` |
| Static IR drop, slice / table / top | 0.5% / 0.5% / 2.5% | 0.26% / 0.14% / 1.83% | `runs/14_first_signoff.rst`; `7d30a71` |
| Router markers, DRC | 0 | 0 at every level | runs 33, 34, 43, 44; `7d30a71` |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `doc/verification.rst` section 4.1; `e796efd` |
| Flat timing across both levels | met | not run | |
| Sign-off | SIGNOFF PASS at every level | PASS for `fetch_slice`; FAIL for `program_table` and the top | runs 45, 36, 44 |

`FILL_LINES` is 3, the largest allowed value, because the three levels total
about 78,200 cells at synthesis against the 112,000 that the statement of
work plans (`runs/06_fill_lines.rst`).

## Open items

Every known miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- The top misses hold at the fast corner by 0.4 ps on two endpoints.
- The program table's two `scan_out` nets keep a second driver from the scan
  stitch, which the stitch must remove.
- Flat timing, the scan shift simulation and the four-state reset simulation
  have no project script yet. The 14 chains are stitched by location in the
  placement stage but have not been shifted in simulation.
- The stale-fill erratum of the interface specification (section 8.1) is in
  this RTL on purpose; its fix comes as a change to the fetch slice.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wb_` top, `fs_` slice, `pt_` program table |
| `tb/` | Self-checking top-level testbench, its vectors and the macro models |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, placement, clock and view scripts per level, run by the router |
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
| `make ci` | The checks of every landing, as CI runs them (`.ci/run`) |
| `make synth-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `gds-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`) |
| `make views-PARTITION` | A partition's LEF and Liberty views from its routed database |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets of the partitions |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures`, `make pictures-routed` | The layout pictures in `doc/images/` |
