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

The picture is the top's routed database of release 1.1 (run 85, `make
pictures-routed`).

Release 1.1 is commit `6037576` (`doc/release-1.1.rst`,
`runs/29_release11.rst`). It holds base 1.1, the frozen RTL laid out again
with spare cells at every level (the plan, section 15), so that a later fix
can be made in metal alone, and its ECO design, in which the stale-fill fix
of the interface specification, section 8.1 (`eco/`), is laid into the
routed slice by connections and wires alone, on 27 spare cells, with no
cell added, removed, resized or moved. It rebuilds by `make signoff` in a
fresh clone of that commit, which run 85 did in one call: SIGNOFF PASS at
every level of base 1.1 and of its ECO design, the ECO configurations under
the release bars, flat timing in both designs, and every project check
passing.

Release 1.0 is the ECO design of commit `dd85b6a` (`doc/release-1.0.rst`,
`runs/22_release.rst`). It stays buildable by `make signoff` in a fresh
clone of that commit, which run 70 did in one call: SIGNOFF PASS at every
level of the frozen design and of the ECO design, the ECO configurations
under the release bars, and every project check passing.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`. Timing is
sign-off's own, on extracted parasitics at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 27 ps of setup uncertainty, and hold at the
fast corner. Every path through a memory macro rests on its typical-only
view, so those figures are estimates.

| Target | Limit | Frozen design 1.0 (run 70) | ECO design 1.0 (run 70) | Base 1.1, release 1.1 (run 85) | ECO design 1.1, release 1.1 (run 85) |
|---|---|---|---|---|---|
| Setup WNS at SS, slice / table / top | 0 ps at 0.888 ns | +6.6 / +30.9 / +3.6 ps | +6.3 / +30.9 / +3.3 ps | +7.6 / +9.5 / +4.5 ps | +7.3 / +9.5 / +4.5 ps |
| Hold WNS at FF, slice / table / top | 0 ps | +10.3 / +12.1 / +7.6 ps | +11.0 / +12.1 / +7.8 ps | +13.0 / +13.0 / +6.2 ps | +9.5 / +13.0 / +6.2 ps |
| Flat timing across the levels against the mean of every register, both modes | 0 ps | setup +1.6 ps at SS, hold +5.6 ps at FF | setup +1.7 ps at SS, hold +5.8 ps at FF | setup +1.5 ps at SS, hold +4.4 ps at FF; -12.8 ps at SS before the top's output-buffer step (run 82) | setup +2.6 ps at SS, hold +4.7 ps at FF; -5.0 ps at SS in run 82 |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s (bench `test=workload`) | 36.04 GB/s | 36.04 GB/s | 36.04 GB/s |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles (bench `test=workload`) | 5 cycles | 5 cycles | 5 cycles |
| L1.5 hit, slice miss port to first fill beat, no contention | 8 cycles | 7 cycles (`make l15-bound`, 37 hits timed) | 7 cycles on the patched RTL (`make eco-l15-bound`, 37 hits timed, after the release) | 7 cycles (`make l15-bound`, 37 hits timed) | 7 cycles on the patched RTL (`make eco-l15-bound`, 37 hits timed) |
| Cells after synthesis, slice / table / top's own | 20,000 / 18,000 / 14,000 (estimates) | 14,301 / 9,145 / 16,019 | 14,349 / 9,145 / 16,019 | 14,230 / 9,145 / 16,072, and 145 / 87 / 464 spare cells | as base 1.1; 27 spare cells of the slice take the change |
| Utilization, slice / table | 54% (the plan judges it after the clock tree, 2 points either side) | 53.2% / 53.4% after the clock tree (56.7% / 55.3% routed) | the ECO adds 76 cells and removes 67 in the routed slice | 54.4% / 54.0% after the clock tree (57.9% / 56.1% routed), spares included | as base 1.1: no cell changes |
| SLVT share, slice / table / top | 25% at most | 11.0% / 5.1% / 10.5% (10.3% of the whole design, `make metrics`) | not counted | 8.7% / 3.9% / 14.6% (9.8% of the whole design, spares aside, `make metrics`) | as base 1.1 |
| Static IR drop, slice / table | 0.5% | 0.28% / 0.14% | 0.28% / 0.14% | 0.36% / 0.14% | 0.36% / 0.14% |
| Static IR drop, top, from the 50 um bump grid | 2.5% | VDD 0.69%, VSS 0.72% | VDD 0.69%, VSS 0.72% | 0.72% on the worse rail | 0.72% on the worse rail |
| Power, workload at TT, slice / table / whole | | 72.3 / 23.5 / 405 mW | 72.3 / 23.5 / 405 mW | 72.3 / 23.5 / 405 mW | 72.3 / 23.5 / 405 mW |
| Router markers | 0 | 0 at every level | 0 at every level | 0 at every level | 0 at the ECO slice and the top |
| DRC, sampled windows | no marker | no marker at any level, on sign-off's sample of windows (385 of 1922 at the top) | no marker, on sign-off's sample | no marker at any level on run 85's draw and on four further draws each (`--seed` 2 to 5), which together took 107 of 260 windows in the slice, 64 of 90 in the table and 908 of 1,922 at the top | no marker on the ECO slice's draw and two further ones (88 of 260 windows) or at the ECO top's draw (385 of 1,922) |
| LVS | clean | clean at every level; the kit has no LVS deck, so sign-off traces the metal to the cells' pins | clean, the same way | clean at every level, the same way | clean, the same way |
| Coverage, lines and branches | 90% | slice 99.6% / 99.5%, table 98.5% / 97.3%, top 98.9% / 98.0% | slice 99.6% / 99.5%, top 98.9% / 98.0% | slice 99.6% / 99.5%, table 98.5% / 97.3%, top 98.9% / 98.0% | slice 99.6% / 99.5%, top 98.9% / 98.0% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | slice 28 / 18, table 27 / 17, top 27 / 18 (of 30 and 20); slice 29 / 18 with the `error_retry` run (run 71) | slice 28 / 18, top 27 / 17; slice 29 / 18, top 27 / 17 with the `error_retry` rounds (run 71) | slice 29 / 18, table 27 / 17, top 27 / 18 | slice 29 / 18, top 27 / 17 |
| Scan shift, 14 chains, and four-state reset | pass | pass at every level | pass (`make eco-scan-shift eco-reset-x`) | pass at every level | pass (`make eco-scan-shift eco-reset-x`) |
| Equivalence of the routed slice to its RTL | proven | proven by sign-off | proven by sign-off and by the equivalence checker against the patched RTL | proven by sign-off | proven by sign-off and by the equivalence checker against the patched RTL |
| Stale-fill ECO, cells changed | 2% of the slice | | 76 added, 67 removed, 0 resized: 0.997% |  | none: 27 spare cells take the change in metal; sign-off's `[frozen]` finds base layers, pins, pin order, outline and clock tree unchanged (0.0% against 2%) |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at all three levels | SIGNOFF PASS at the slice and SIGNOFF PASS at the top | SIGNOFF PASS at all three levels | SIGNOFF PASS at the ECO slice (31 checks) and at the ECO top (31 checks) |
| Release bars (`signoff run --release`) | SIGNOFF PASS | not asked of the frozen design | pass at the slice and the top | not asked of the base | pass at the slice and the top |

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

## What is signed off, and what is open

`signoff/pending` lists no row.

- Signed off: release 1.1, commit `6037576`, by one `make signoff` from a
  fresh clone (run 85): SIGNOFF PASS at every level of base 1.1 and of its
  ECO design, the ECO configurations under the release bars, flat timing of
  both designs in both modes at SS, TT and FF, and every project check
  passing. To rebuild it, clone that commit, place the locked limits beside
  it, and run `make signoff` there, as run 85 did.
- Signed off: release 1.0, the ECO design of commit `dd85b6a`, and the
  frozen design of the same commit, by one `make signoff` from a fresh
  clone (run 70). To rebuild it, clone that commit and run `make signoff`
  there, as run 70 did.
- Flat timing of release 1.1 passes with little margin: +1.5 ps of setup at
  SS and +4.4 ps of hold at FF in base 1.1. The top's clock and
  global-route stages still pick the port budgets' reference register
  before any wire estimate, and so pad the output ports for hold that they
  already have; the timing ECO takes that padding out again
  (`runs/28_flat_outputs.rst`). Removing the cause changes every level's
  layout and was not taken for this release.
- Checked in part only: DRC runs on sampled windows (the five draws of each level took 41%, 71% and 47% of the slice's, the table's and the top's windows, `runs/29_release11.rst`) and does not
  judge the rules that, by its note, stock blocks break too (447,993
  markers at release 1.1's top, not reviewed one by one); the kit has no
  LVS deck; every path through a memory rests on its typical-only view.
  The integration notes, section 11, list what the chip must still check.
- Mutants survive the benches: in run 85 the same ones as in release 1.0
  at every configuration (slice 28, C91 and C110; table 5, 14, 27, C101,
  C104 and C105; top 0, 13, 21, C100 and C111, and C107 at the ECO top),
  each with the reason given in the verification plan, section 4.2. The
  cases of the verification plan, section 6, are not run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wb_` top, `fs_` slice, `pt_` program table |
| `tb/` | Self-checking top-level testbench, its vectors and the macro models; `tb/gate/` holds the gate-level scan and reset benches |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, placement, spare-cell, clock, routing, timing ECO, metal-only ECO and view scripts, run by the router; flat timing and metrics |
| `designs/`, `design.json` | Design descriptions of the partitions and the top |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Interface specification, plan, budgets, review table, verification plan, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | The stale-fill change as patches to a copy of the checkout, laid in metal onto the slice's spare cells |

## Building and testing

The project needs the synthesis, router, simulator and equivalence tools
described in `tools/README.rst`, the machine's `signoff` command (the
project's sign-off, used as installed), OpenROAD for pictures, Verilator,
KLayout, and rumur for `make model`. `build/` holds every result and can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each level in turn, flat timing, metrics, scan shift and reset simulations, the L1.5 hit bound and the fault cases, then the same for the ECO design, whose two sign-offs apply the release bars; it keeps going past a miss and fails at the end. `SIGNOFF_THREADS` sets the cores of a whole sign-off, `SIGNOFF_TOP_THREADS` those of the top's (up to 18 GB on twelve cores) |
| `make ci` | The checks of every landing, as CI runs them (`.ci/run`) |
| `make synth-LEVEL`, `place-LEVEL`, `spares-LEVEL`, `clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `gds-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`); `spares-LEVEL` inserts the spare cells; `route-LEVEL` ends with the timing ECO |
| `make signoff-LEVEL` | The whole sign-off of one level, with `--record` |
| `make flat-timing`, `make metrics` | Flat timing across the levels; utilization, SLVT share, clock arrival and fetch rate |
| `make scan-shift`, `make reset-x` | Scan shift through every chain and the four-state reset, on the routed netlists |
| `make views-PARTITION` | A partition's LEF and Liberty views from its routed database |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-LEVEL` | Floorplan, scan and spare-cell targets of the partitions (CI), or of one level, the top included |
| `make l15-bound`, `make eco-l15-bound` | The L1.5 hit bound, measured at the slices' miss and fill ports, on the frozen and on the patched RTL |
| `make handoff`, `make budgets` | Hand-off views of every level; the generated partition budgets and pin orders in `doc/generated/` |
| `make eco-source`, `eco-route-fetch_slice`, `eco-route-whaleback_l1i`, `eco-equiv-fetch_slice` | The stale-fill ECO: patched copy, the metal-only stage on the base slice's spare cells, the top of the ECO design (the base top), the equivalence check |
| `make eco-signoff` | The ECO design's sign-off at the slice and the top with the release bars, against the committed `runs/signoff.csv`; flat timing, scan shift and reset (part of `make signoff`) |
| `make release`, `make eco-record` | The ECO configurations' sign-offs with the release bars alone; the same with `--record`, to renew their rows of `runs/signoff.csv` after a change |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures`, `make pictures-routed` | The layout pictures in `doc/images/` |

Each project check has a fault target that must see it fail
(`check-floorplan-fault`, `check-gates-fault`, `scan-shift-fault`,
`reset-x-fault`, `flat-timing-fault`, `metrics-fault`, `l15-bound-fault`).
