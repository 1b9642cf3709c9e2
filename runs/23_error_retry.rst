=================================================
Run 71: the error_retry run and mutant 17
=================================================

1. Cause
========

The sign-off's mutant check left mutant 17 of the slice alive in every run
up to release 1.0: bit 7 of the sum in the miss queue's round-robin
arbiter (``fs_round_robin``, the eight-entry instance) stuck at 1. With
entry 7 and a lower entry both waiting above the last replay, both are
granted, and entry 7 replays with the other's error flag. No bench run
arranged that case, because every run's opening leaves entry 7 as the last
replay, and from there the mutant has no effect.

2. Fix
======

The bench run ``test=error_retry`` (commit ``62db266``, vectors written by
``model/make_vectors.py``) first makes entry 0 the last replay with a
single miss. It then fills the three fill-buffer lines of every slice with
two reads that the fabric holds and a fetch beyond the program's length,
and lets a fourth miss on the other bank wait at entry 7. The error fill
frees a line in the cycle in which its waiter is ready, so both are
offered together. The waiter must get the error and the waiting miss its
own chunk. Four rounds move the fourth miss over four cycles. The frozen
slice's configuration gains the run and a fault case,
``tests/cases/replay_grant_stuck.patch``, which plants the mutation.

The bench takes at most twelve runs, and the ECO lists already hold twelve
(the eleven shared runs and ``erratum``). In the ECO bench the ``erratum``
run therefore starts with the same four rounds; its first 301 records are
those of ``error_retry`` without the end record. No other run's vectors
changed.

3. Result
=========

Run 71 ran, in run 70's folder at commit ``62db266``, the three whole
sign-offs whose bench changed, one at a time on 14 cores: the frozen slice
with ``--record``, and the ECO slice and the ECO top with ``--release``.
The layout databases are run 70's, since no RTL, constraint or layout
script changed; only the patched copy of the ECO sources was made again.

The table gives sign-off's figures of run 71 against run 70.

================================  ==================  ==================  ==================
Figure                            slice               ECO slice           ECO top
================================  ==================  ==================  ==================
Verdict, run 71                   SIGNOFF PASS, 29    SIGNOFF PASS, 31,   SIGNOFF PASS, 32,
                                  checks              release             release
Mutants, all / control, run 70    28/30, 18/20        28/30, 18/20        27/30, 17/20
Mutants, all / control, run 71    29/30, 18/20        29/30, 18/20        27/30, 17/20
Mutant 17                         caught by           caught by           not in the top's
                                  ``error_retry``     ``erratum``         draw
Coverage, lines / branches        99.6 / 99.5%        99.6 / 99.5%        98.9 / 98.0%
Fault cases                       1 of 1 (new)        1 of 1              1 of 1
Time of the whole sign-off        16 min              14 min              55 min
================================  ==================  ==================  ==================

Slack, IR drop, power and every recorded figure are those of run 70: the
frozen slice's ``--record`` left ``runs/signoff.csv`` unchanged, and the
release bars of the ECO configurations compared every recorded figure
with it. The new runs took 2,482 core cycles (``error_retry``) and 5,531
(the ECO's ``erratum`` run with the rounds). With the
mutation planted, the frozen slice's fault case fails ``test=error_retry``
as it must; a bench-only scratch run of the ECO slice's configuration with
the same mutation failed ``test=erratum`` at cycle 1,621.

In the same folder, ``make eco-l15-bound`` (commit ``fa1f677``, and again at
``62db266`` after the sign-offs) timed 37
uncontended L1.5 hits on the patched RTL, the longest 7 cycles against the
bound of 8.

4. Not run
==========

* The frozen top's bench does not hold ``error_retry``, and its draw has
  no survivor at mutant 17's site; the program table holds no slice logic.
  Neither sign-off was run again.
* ``make signoff`` from a fresh clone was not run at this commit; the
  release's run is run 70.
* CI was not run by hand at this commit.
