=====================================
Run 80: the time of CI on 14 threads
=====================================

The rewritten ``.ci/run`` passed from a fresh clone of commit ``5df9f33``,
with ``CI=true`` and an empty HOME, in 12 min 26 s ("18 passed, 0 failed"),
while a sign-off of the ECO top ran beside it on 12 threads. The top's
mutants set the length of the run; the three benches with coverage took
670 to 694 s and the flow and its checks about seven minutes. The
measurements behind the new order follow.

1. Cause
========

CI ran the two partitions' bench and coverage first, side by side on three
threads each (548 s and 556 s), and only then the top's bench, coverage and
mutants in one sign-off run on four threads (1,552 s), with the flow beside
it on two. The two long steps therefore followed one another, about 2,110 s
by that log. The last landing's CI took 1,851 s.

Most of a bench build is the compile of one C++ file that holds the bench's
process, 9.9 MB for the plain bench, 11.3 MB with coverage and 9.6 MB with
the mutants. It runs on one core whatever the thread count, and took 220 s to
560 s in these runs, depending on the load. Sign-off gives each bench build
four of a run's threads and starts a tool only while one of the run's threads
is free. At three or four threads the bench, coverage and mutant builds of one
run therefore follow one another. At six threads the mutants still waited,
as this timeline of the combined top run shows (seconds from its start):

::

     68  mutation step requested (the tool itself ran 2.2 s)
    283  mutated netlist written, once the bench build had ended
    327  compile of the mutated bench begins
    743  compile ends, mutant runs begin
   1066  mutants: 27 of 30 and 18 of 20 caught

The mutant runs themselves scale with the threads: they took 631 s on three
threads and 372 s on six.

2. Fix
======

The top's mutants now run on their own, on seven threads, from the start.
The bench and coverage of every level run beside them on one thread each,
because their time is in the single-core compile. The flow goes in two lanes
of two threads: the slice through placement, its gates, the clock stage, the
proof and its views in one, and the program table's views, its early run and
the top synthesis in the other. The early runs of the slice and the top then
run side by side. Nothing was dropped. Each partition's run judges its own
coverage bar and the clock and reset at its instance, and the slice's bench
adds the error_retry run, so none is a repeat of the top's.

3. Measurements
===============

Apart from the first row, every figure below is the wall time of one sign-off
run from this working copy, with ``CI=true`` and its own output folder, while
other layout runs shared the machine (load average 5 to 16).

==============================================  =======  ==========  ================
Run                                             Threads  Wall time   Mutants caught
==============================================  =======  ==========  ================
Top bench, coverage and mutants, one run        4        1,552 s     (earlier CI log)
Top bench, coverage and mutants, one run        6        1,069 s     27/30, 18/20
Top mutants alone                               3        1,318 s     27/30, 18/20
Top mutants alone                               6        866 s       27/30, 18/20
Top bench and coverage                          1        772 s
Program table bench and coverage                1        763 s
Slice bench and coverage                        1        689 s
==============================================  =======  ==========  ================

For the mutants alone on six threads, the build of the mutated bench ran from
102 s to 483 s and the mutant runs from about 490 s to 862 s.

4. Expected time
================

The table gives the expected length of each lane of the new CI.

==============================  =======  ============  ==============================
Lane                            Threads  Time          Basis
==============================  =======  ============  ==============================
Top mutants                     7        about 830 s   build as measured, runs fitted
                                                       to three and six threads
Bench and coverage, each level  1 each   690 to 770 s  measured
Flow and its checks             2 + 2    about 590 s   step times of the earlier log
==============================  =======  ============  ==============================

The top's mutants remain the longest lane, so CI should end in about
14 to 15 minutes, with the package step before it.

5. Not run
==========

* The whole CI script ran once, as above, on a machine that also ran a
  sign-off; its time alone on the machine was not measured.
* The mutants were not run on seven threads, nor any run above six threads.
* No flow step and no early run was timed, since the layout databases were
  being rebuilt. The flow's figure adds the earlier log's times on two
  threads, with synthesis of the slice and the top estimated at about
  90 s each on two threads and the program table's flow taken from the
  views step. The spare-cell stage that now comes before the clock stage
  was not timed.
* A first slice run on one thread was stopped after 12 minutes, when a
  sign-off of the slice was stopped by name beside it, and was run again;
  the table gives the second run.
