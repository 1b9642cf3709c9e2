==========================
Whaleback-L1I release 1.3
==========================

Release 1.3 of Whaleback-L1I is commit ``4fd3acd``. It mends a third cause
of fetch starvation that release 1.2 left, at the slice's miss-queue
credits, so that the wait of a fetch is bounded by the requests ahead of it
under any load (the interface specification, section 4.2). The slice's RTL
changes, so every level is laid out again from the RTL in the frozen
outlines (the plan, section 8.8), with the spare cells of the plan, section
15, and signed off against the same locked limits. The hand-off views are
built by ``make handoff`` (the integration notes, section 10) and are not
kept in the repository. Releases 1.2, 1.1 and 1.0 stay buildable from
commits ``9c719f2``, ``6037576`` and ``dd85b6a``.

1. What changed from release 1.2
================================

* While one miss-queue entry is free, the slice offers it to one bank a
  cycle, and each offer passes the turn to the other bank. In release 1.2
  the bank offered was the parity of the cycle, so under a steady load the
  last free entry went to the same bank each time, and a fetch on the
  other bank waited until two entries were free at once, which under a
  miss load could take as long as the load lasted.
* The bench's ``errors`` run ends with a bank load: one port reads a long
  program on one bank while the other 15 ports present failing fetches, at
  three fabric settings (every read taken at once and answered in order
  after 10 cycles, after 17 cycles, or after a random 3 to 40), with every
  open fetch held to 3,000 cycles (the verification plan, section 3.2). On
  release 1.2's RTL it fails: fetches wait up to 11,211 cycles of a
  12,000-cycle load. The
  slice's sign-off has a fault case that puts the old turn back and must
  fail that run.
* The interface specification, section 4.2, states how the last free
  entry is shared.

No ECO or metal change of release 1.2 is left out: release 1.2 was laid
out from its RTL. Release 1.1's ECO patches and scripts stay in the tree,
outside the build and CI, and run at commit ``6037576``.

2. Verdicts
===========

Run 90 is ``make -j2 signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_TOP_THREADS=12 FLAT_THREADS=4`` from a fresh clone of commit
``4fd3acd`` in an empty build folder, with the locked limits beside the
clone (run record 31). It rebuilt every level from the RTL to GDS and
signed off each level with ``--record``, one at a time. Make ended with
status 0 after 79 minutes (4,766 s).

=====================  ============================  ================  ==============
Level                  Verdict                       Setup at SS       Hold at FF
=====================  ============================  ================  ==============
Slice                  SIGNOFF PASS, 29 checks       +1.5 ps           +10.6 ps
Program table          SIGNOFF PASS, 28 checks       +4.8 ps           +12.4 ps
Top                    SIGNOFF PASS, 29 checks       +5.6 ps           +6.3 ps
Flat                   PASS, func and shift          +4.5 ps           +5.1 ps
=====================  ============================  ================  ==============

Flat timing passed in both modes at SS, TT and FF. In the same run, the
scan shift through every chain and the four-state reset simulation passed
at every level, the L1.5 hit bound measured 7 cycles against 8 (37 hits
timed), the starvation check at one fill-buffer line passed with a longest
open fetch of 317 cycles, the metrics passed (SLVT 12.6% / 2.3% / 16.4%,
12.7% of the whole design, spare cells aside), and every planted fault of
the project's own checks was refused. The slice's sign-off ran its three
fault cases, each caught by its bench run; the new one,
``tests/cases/credit_turn_every_cycle.patch``, failed the ``errors`` run at
cycle 36,782 with a fetch of port 4 open past 3,000 cycles.

The bank load gave a longest open fetch of 653, 811 and 867 cycles at its
three settings, and the starvation load 819 cycles at the top and 270 in
the bench's second slice. On release 1.2's RTL the same bench fails at the
bank load's second setting: six fetches of three ports are answered only
11,057 to 11,211 cycles after they were taken, near the end of the
12,000-cycle load (a run of the simulator on a copy of that RTL).

After run 90, in the same clone, ``make handoff`` built 33 views, whose
partition GDS, LEF and Liberty files and the top's GDS equal those that the
flow wrote; ``make budgets`` wrote the generated budgets and pin orders,
which are committed; and ``make check-floorplan`` and
``make check-floorplan-whaleback_l1i`` passed. ``make model`` and
``make model-cases`` passed on commit ``20462ed``, the same RTL and models,
before the run: 3 of 3 and 15 of 15.

3. Open in this release
=======================

* Setup margins are small: +1.5 ps at the slice's own sign-off, on a skid
  path from ``fetch_req_valid`` through three hold buffers (release 1.2's
  slice had +13.4 ps on the same kind of path), and +4.5 ps in flat timing.
  Hold is +6.3 ps at the top and +5.1 ps flat at FF. The cause of the
  output-port padding that the top's timing ECO removes is still in the
  flow (run record 28).
* The starvation bounds are the bench's (3,000 cycles at the top and 1,500
  in the bench's second slice). A mend that still let a fetch wait up to
  them would pass. No run makes an L1.5 lookup retry, so the turns at the
  L1.5's request register are not reached by the bench. The bank load
  reads on one port only, and no load has ports that hit among failing
  ports.
* The protocol models do not carry the miss queue's credits.
* DRC runs on sampled windows only: sign-off's draw and further draws
  (``--seed`` 2 and 3 at the partitions, 2 at the top) took together 86 of
  260 windows in the slice, 56 of 90 in the table and 575 of 1,922 at the
  top, with no marker. Sign-off does not judge rules that stock blocks of the kit break
  too; those markers were not reviewed one by one. The kit has no LVS
  deck, so sign-off traces the metal to the cells' pins.
* Every path through a memory macro rests on its typical-only view, so
  those figures are estimates.
* Mutants survive as listed in the verification plan, section 4.2, and the
  cases of the verification plan, section 6, are not run by the bench.
* The integration notes, section 11, list what the chip must still check.
