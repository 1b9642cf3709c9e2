# Whaleback-L1I

Whaleback-L1I is the instruction cache of one four-core shader cluster. It
caches instructions by program handle and offset, serves sixteen sub-core fetch
ports with a 5-cycle hit and two fetches a cycle per core, shares a 64 KB L1.5
between the four cores, and fills from the L2 fabric over a 256-bit AXI4 read
master. A register ring on its own 200 MHz clock loads the program table and
retires handles. It is built in ASAP7 at 1.125 GHz as a top level
(`whaleback_l1i`) with two hardened partitions, `fetch_slice` (placed four
times) and `program_table`, and 53 SRAM macros.

![Top level after the clock tree: four slices, the program table at the west end of the middle band and the L1.5 macros around the center](doc/images/whaleback_l1i_clock.png)

The picture is the top's clock-stage database of run 20 (`make pictures`).
The design is **not signed off**: it has been placed and given clock trees at
every level, and has not been routed yet.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and 27 ps of setup
uncertainty, before routing, and every path through a memory macro rests on
its typical-only view, so these figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 0.888 ns | met after the clock tree at every level (below) | runs 14, 15, 20; `ae7a241` |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s | bench `test=workload`; `ab81643` |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles | bench `test=workload`; `ab81643` |
| L1.5 hit, miss port to first beat | 8 cycles | 7 cycles by the RTL's pipeline; the bench does not see this boundary | `0154863` |
| Cells, `fetch_slice` | 20,000 (estimate) | 13,869 after synthesis | run 12; `ae7a241` |
| Cells, `program_table` | 18,000 (estimate) | 9,149 after synthesis | run 15; `ae7a241` |
| Cells, top's own logic | 14,000 (estimate) | 16,033 after synthesis | run 20; `ae7a241` |
| Utilization, `fetch_slice` | 54% | 53.3% after the clock tree | run 14; `ae7a241` |
| Utilization, `program_table` | 54% | 52.8% after the clock tree | run 15; `ae7a241` |
| Setup WNS, `fetch_slice` | 0 ps | +19.8 placed, +2.5 after the clock tree | run 14; `ae7a241` |
| Setup WNS, `program_table` | 0 ps | +20.7 placed, +13.6 after the clock tree | run 15; `ae7a241` |
| Setup WNS, `whaleback_l1i` | 0 ps | -26.2 placed, +3.4 after the clock tree | run 20; `ae7a241` |
| Hold WNS at FF, slice / table / top | 0 ps | +7.0 / +10.0 / +3.0 | runs 14, 15, 20; `ae7a241` |
| SLVT share, slice / table / top | 25% at most | 10.9% / 3.8% / 8.3% | runs 14, 15, 20; `ae7a241` |
| Static IR drop | 0.5% per partition, 2.5% top | not measured (no routed grid yet) | |
| Flat timing across both levels | met | not run | |
| Sign-off | SIGNOFF PASS at every level | not run beyond `lock,design,bench,mutants` and `--early` | |

`FILL_LINES` is 3, the largest allowed value, because the three levels total
about 78,200 cells against the 112,000 that the statement of work plans
(`runs/06_fill_lines.rst`).

## Open items

Every known miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- The top's mutants: see `signoff/pending` and `doc/verification.rst`.
- Nothing is routed, so routing, antennas, GDS, DRC, LVS, IR drop, power,
  flat timing and the scan shift and four-state simulations have not run.
- Scan flops and clock gates are in every level, but the 14 chains are not
  stitched, so `scan_out` is tied low.
- The east end of the top's middle band (about 100 x 92 um) holds no cells.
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
| `make synth-LEVEL`, `place-LEVEL`, `clock-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`) |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets of the partitions |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures` | The layout pictures in `doc/images/` |
