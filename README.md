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

The picture is the top's routed database of release 1.3 (run 90, `make
pictures-routed`).

Release 1.3 is commit `4fd3acd` (`doc/release-1.3.rst`,
`runs/31_release13.rst`). It mends a third cause of fetch starvation that
release 1.2 left: while one miss-queue entry is free, a slice now offers it
to its two banks in turn, where the parity of the cycle gave it to one
bank for as long as a miss load lasted (the interface specification,
section 4.2). The bench's new bank load, which release 1.2's RTL fails,
passes with no fetch open longer than 867 cycles while it runs. Every
level is laid out again from the RTL in the frozen outlines, with the spare
cells of the plan, section 15. It rebuilds by `make signoff` in a fresh
clone of that commit, which run 90 did in one call: SIGNOFF PASS at every
level, flat timing, and every project check passing.

Release 1.2 is commit `9c719f2` (`doc/release-1.2.rst`,
`runs/30_release12.rst`): the RTL mends of two earlier causes of starvation
and of ring answers at a core reset, with the stale-fill comparison of the
interface specification, section 8.1, in the slice's RTL, every level laid
out from the RTL. Release 1.1 is commit `6037576` (`doc/release-1.1.rst`,
`runs/29_release11.rst`): the frozen RTL laid out with spare cells (base
1.1) and its ECO design, in which the stale-fill fix is laid into the routed
slice by connections and wires alone. Its ECO patches and scripts stay in
the tree (`eco/`, `flow/eco.mk` and the files that the repository table
names) and run only at that commit; releases 1.2 and 1.3 need none of
them. Release 1.0 is the ECO design of commit `dd85b6a`
(`doc/release-1.0.rst`, `runs/22_release.rst`). Each rebuilds by `make
signoff` in a fresh clone of its commit, as runs 88, 85 and 70 did.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure. Runs are numbered as in `runs/table.rst`. Timing is
sign-off's own, on extracted parasitics at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 27 ps of setup uncertainty, and hold at the
fast corner. Every path through a memory macro rests on its typical-only
view, so those figures are estimates.

| Target | Limit | Release 1.2 (run 88) | Release 1.3 (run 90) |
|---|---|---|---|
| Setup WNS at SS, slice / table / top | 0 ps at 0.888 ns | +13.4 / +4.8 / +6.1 ps | +1.5 / +4.8 / +5.6 ps |
| Hold WNS at FF, slice / table / top | 0 ps | +10.7 / +12.4 / +2.7 ps | +10.6 / +12.4 / +6.3 ps |
| Flat timing across the levels against the mean of every register, both modes | 0 ps | setup +3.8 ps at SS, hold +2.3 ps at FF | setup +4.5 ps at SS, hold +5.1 ps at FF |
| Fetch rate per slice | 36.0 GB/s | 36.04 GB/s (bench `test=workload`) | 36.04 GB/s |
| L1 hit, request pin to response pin | 5 cycles | 5 cycles (bench `test=workload`) | 5 cycles |
| L1.5 hit, slice miss port to first fill beat, no contention | 8 cycles | 7 cycles (`make l15-bound`, 37 hits timed) | 7 cycles (37 hits timed) |
| Oldest open fetch under a load of failing misses | bounded (interface specification, section 4.2) | 1,251 cycles at the top against the bench's bound of 3,000; 341 and 350 cycles in the bench's second slice with three lines (two held) and one line, against 1,500 | 819 cycles at the top; 270 and 317 cycles in the second slice |
| Oldest open fetch under the bank load: one port reading on one bank, 15 ports failing, fabric at 10, 17 and 3 to 40 cycles | bounded (interface specification, section 4.2) | unbounded: at the second setting six fetches stay open past the bench's bound of 3,000 and are answered 11,057 to 11,211 cycles after they were taken, near the end of the 12,000-cycle load (a run of the simulator on commit `9c719f2`'s RTL with release 1.3's bench) | 653, 811 and 867 cycles at the three settings, against 3,000 |
| Ring command that meets a core reset | IN_RESET or the unit's answer | IN_RESET or the unit's answer at all 111 offsets of the bench's sweep, at every node | the same |
| Cells after synthesis, slice / table / top's own | 20,000 / 18,000 / 14,000 (estimates) | 14,734 / 9,268 / 16,218, and 145 / 87 / 464 spare cells | 14,854 / 9,268 / 16,218, and 145 / 87 / 406 spare cells (the top's run placed 6 spread groups, against 8) |
| Utilization, slice / table | 54% (the plan judges it after the clock tree, 2 points either side) | 54.0% / 54.2% after the clock tree (56.4% / 56.5% routed), spares included | 54.4% / 54.2% after the clock tree (57.7% / 56.5% routed), spares included |
| SLVT share, slice / table / top | 25% at most | 11.5% / 2.3% / 15.4% (11.8% of the whole design, spares aside, `make metrics`) | 12.6% / 2.3% / 16.4% (12.7% of the whole design) |
| Static IR drop, slice / table | 0.5% | 0.32% / 0.14% | 0.27% / 0.14% |
| Static IR drop, top, from the 50 um bump grid | 2.5% | 0.72% on the worse rail | 0.72% on the worse rail |
| Power, workload at TT, slice / table / whole | | 72.3 / 23.6 / 405 mW | 72.4 / 23.6 / 405.5 mW |
| Router markers | 0 | 0 at every level | 0 at every level |
| DRC, sampled windows | no marker | no marker on sign-off's draw at each level and on further draws (`--seed` 2 and 3 at the partitions, 2 at the top), which together took 88 of 260 windows in the slice, 56 of 90 in the table and 569 of 1,922 at the top | no marker on sign-off's draw at each level and on further draws (`--seed` 2 and 3 at the partitions, 2 at the top), which together took 86 of 260 windows in the slice, 56 of 90 in the table and 575 of 1,922 at the top |
| LVS | clean | clean; the kit has no LVS deck, so sign-off traces the metal to the cells' pins | clean, the same way |
| Coverage, lines and branches | 90% | slice 99.7% / 99.1%, table 98.5% / 97.4%, top 98.7% / 97.6% | the same figures |
| Mutants caught, all / control | 26 of 30, 14 of 20 | slice 29 / 18, table 27 / 17, top 28 / 18 | the same counts and survivors |
| Scan shift, 14 chains, and four-state reset | pass | pass at every level (`make scan-shift reset-x`) | pass at every level |
| Equivalence of the routed slice to its RTL | proven | proven by sign-off | proven by sign-off |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the slice (29 checks), the table (28) and the top (29) | SIGNOFF PASS at the slice (29 checks), the table (28) and the top (29) |

`FILL_LINES` is 3, the largest allowed value, because the three levels total
about 82,000 cells at synthesis against the 112,000 that the statement of
work plans (`runs/06_fill_lines.rst`).

## Frozen outlines

The outlines below were frozen with the first RTL freeze (commit `bf225a1`)
and are kept by every later change (the plan, section 8.8); each core
starts 1.08 um inside its die. The partitions' floorplans set their dies to
these widths, so the larger cell count since release 1.2 raises the
utilization.

| Level | Die | Core |
|---|---|---|
| `fetch_slice` | 254.556 x 92.000 um | (1.080, 1.080) to (253.476, 90.720) um |
| `program_table` | 88.830 x 92.000 um | (1.080, 1.080) to (87.750, 90.720) um |
| `whaleback_l1i` | 612.360 x 306.180 um (0.187 mm2) | (1.080, 1.080) to (611.280, 304.830) um |

## What is signed off, and what is open

`signoff/pending` lists no row.

- Signed off: release 1.3, commit `4fd3acd`, by one `make signoff` from a
  fresh clone (run 90): SIGNOFF PASS at every level, flat timing in both
  modes at SS, TT and FF, and every project check passing. To rebuild it,
  clone that commit, place the locked limits beside it, and run `make
  signoff` there, as run 90 did. Releases 1.2, 1.1 and 1.0 are signed off
  in the same way at their own commits (runs 88, 85 and 70).
- Setup margins are small: +1.5 ps at the slice's own sign-off, on a skid
  path from `fetch_req_valid` that starts at the 650 ps input budget and
  passes three hold buffers (release 1.2's slice had +13.4 ps), and +4.5 ps
  in flat timing at SS. Hold is +6.3 ps at the top's sign-off and +5.1 ps
  flat at FF. The top's clock and global-route stages still pick the port
  budgets' reference register before any wire estimate and pad the output
  ports for hold, which the timing ECO takes out again
  (`runs/28_flat_outputs.rst`).
- The starvation bounds are those of the bench (3,000 cycles at the top,
  1,500 in the bench's second slice), not a figure of the specification.
  No run makes an L1.5 lookup retry, so the L1.5's turns among retrying
  slices and the miss arbiter's retry slots are not reached by the bench
  (the verification plan, section 6). The slice's protocol model does not
  carry the miss queue's credits.
- Checked in part only: DRC runs on sampled windows (the draws of each
  level took 33%, 62% and 30% of the slice's, the table's and the top's
  windows, `runs/31_release13.rst`) and does not judge the rules that, by its note, stock blocks
  break too (451,652 markers at the top, not reviewed one by one). The kit
  has no LVS deck; every path through a memory rests on its typical-only
  view. The integration notes, section 11, list what the chip must still
  check.
- Mutants survive the benches (run 90: slice 3, C91 and C110; table 5, 14,
  28, C100, C103 and C104; top 0, 20, C99 and C101), each with the reason
  given in the verification plan, section 4.2, and C101 without a known
  one. The cases of the verification plan, section 6, are not run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wb_` top, `fs_` slice, `pt_` program table |
| `tb/` | Self-checking top-level testbench, its vectors and the macro models; `tb/gate/` holds the gate-level scan and reset benches |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, placement, spare-cell, clock, routing, timing ECO and view scripts, run by the router; flat timing and metrics |
| `designs/`, `design.json` | Design descriptions of the partitions and the top |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Interface specification, plan, budgets, review table, verification plan, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | Release 1.1's stale-fill change as patches to a copy of the checkout; with `flow/eco.mk`, `flow/eco_*.py`, `flow/eco_stage.tcl`, `flow/fetch_slice/metal_eco.tcl` and `signoff/*_eco.toml` it lays the change in metal onto the slice's spare cells at commit `6037576`, and it is not part of the build |

## Building and testing

The project needs the synthesis, router, simulator and equivalence tools
described in `tools/README.rst`, the machine's `signoff` command (the
project's sign-off, used as installed), OpenROAD for pictures, Verilator,
KLayout, and rumur for `make model`. `build/` holds every result and can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each level in turn, flat timing, metrics, scan shift and reset simulations, the L1.5 hit bound, the slice starvation check at one fill-buffer line and the fault cases; it keeps going past a miss and fails at the end. `SIGNOFF_THREADS` sets the cores of a whole sign-off, `SIGNOFF_TOP_THREADS` those of the top's (up to 18 GB on twelve cores) |
| `make ci` | The checks of every landing, as CI runs them (`.ci/run`) |
| `make synth-LEVEL`, `place-LEVEL`, `spares-LEVEL`, `clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `gds-LEVEL` | One stage of one level (`fetch_slice`, `program_table`, `whaleback_l1i`); `spares-LEVEL` inserts the spare cells; `route-LEVEL` ends with the timing ECO |
| `make signoff-LEVEL` | The whole sign-off of one level, with `--record` |
| `make flat-timing`, `make metrics` | Flat timing across the levels; utilization, SLVT share, clock arrival and fetch rate |
| `make scan-shift`, `make reset-x` | Scan shift through every chain and the four-state reset, on the routed netlists |
| `make views-PARTITION` | A partition's LEF and Liberty views from its routed database |
| `make bench` | `signoff run --only lock,design,bench` at each level |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-LEVEL` | Floorplan, scan and spare-cell targets of the partitions (CI), or of one level, the top included |
| `make l15-bound` | The L1.5 hit bound, measured at the slices' miss and fill ports |
| `make starve-fill1` | The bench's starvation phase with the second slice at one fill-buffer line, outside the sign-off bench, which may not set a parameter |
| `make handoff`, `make budgets` | Hand-off views of every level; the generated partition budgets and pin orders in `doc/generated/` |
| `make model`, `make model-cases` | The protocol models, outside CI |
| `make pictures`, `make pictures-routed` | The layout pictures in `doc/images/` |

Each project check has a fault target that must see it fail
(`check-floorplan-fault`, `check-gates-fault`, `scan-shift-fault`,
`reset-x-fault`, `flat-timing-fault`, `metrics-fault`, `l15-bound-fault`,
`starve-fill1-fault`). The slice's sign-off also applies three RTL faults of its
configuration (`tests/cases/*.patch`), each of which must fail a named
bench run: the stale-fill block taken out, a stuck replay grant, and the
miss queue's credit turn of release 1.2.
