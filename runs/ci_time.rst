CI time: steps side by side
===========================

CI ran its steps one after another. On a clean clone of a1a1a5c, with
sign-off at ``-j 8`` and the flow at 8 threads, the 13 steps took 2,269 s
(37.8 minutes). The top's function checks alone took 1,454 s, and their mutants
set that figure. Sign-off reads the top's RTL on one thread for about 4.5
minutes and then spends about 8 more on mutating it and building the mutated
bench, before the first mutant runs. The run ends with proofs on the survivors,
which keep one or two threads busy for the last 3 minutes or so. Most other
steps use fewer threads than they are given (the lane's early run averaged 3.1
running threads at ``-j 8``).

We now give the step runner a budget of 15 threads and a count for each step,
and it starts a step as soon as the steps it needs have passed and its count
fits beside those running. The top's function checks start first with 11
threads. Everything else shares the other 4 in list order: the short
simulations and the lock check, lane synthesis, the lane flow to global
placement, the equivalence of its netlist, the lane's early run, top synthesis
and the top's early run, and last the lane's function checks. Top synthesis
reads only the RTL, its constraints and the kit's libraries (the lane is a
black box), so only the top's early run waits for it. The simulator's build
used to take all 15 cores for a few seconds, so its threads are now pinned to
the run's 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads before
     - Before, a1a1a5c (s)
     - Threads after
     - After, a1a1a5c (s)
     - After, 5008eba (s)
   * - top-function
     - 8
     - 1,454
     - 11
     - 1,379
     - 1,511
   * - lane-function
     - 8
     - 365
     - 4
     - 673
     - 745
   * - lane-synth
     - 4
     - 16
     - 4
     - 19
     - 30
   * - lane-gpl-ci
     - 8
     - 57
     - 4
     - 93
     - 80
   * - lane-gpl-equivalence
     - 4
     - 18
     - 4
     - 18
     - 21
   * - lane-early
     - 8
     - 212
     - 4
     - 229
     - 287
   * - top-synth
     - 4
     - 6
     - 4
     - 5
     - 6
   * - top-early
     - 8
     - 119
     - 4
     - 164
     - 157
   * - model, fourstate, fourstate-top, bench-figures, signoff-lock
     - 1 or 2
     - 4, 2, 8, 6, 2
     - 1 or 2
     - 4, 2, 11, 9, 2
     - 6, 2, 18, 16, 2
   * - fifo-unit, fifo-unit-fault
     - (not in CI)
     -
     - 2
     -
     - 8, 11
   * - **wall time**
     - 8
     - **2,269**
     - 15
     - **1,379**
     - **1,511**

On the same sources (a1a1a5c with the CI changes on top) the wall time fell
from 2,269 s to 1,379 s, or 23.0 minutes. On 5008eba, where the lane bench has
gained its filler and restart runs and CI also runs the FIFO unit test, it
took 1,511 s (25.2 minutes). The steps sharing the 4 threads were done at
1,212 s and 1,357 s, so the top's function checks set the wall time in both
runs and the 20-minute aim is not met. More threads for them would gain
little. At 11 threads their mutant runs took 5 to 6 minutes, while the part
before the first mutant run took 14 to 15 minutes and the proof tail about 4
minutes, both on a few threads. The last lines of the top's run on 5008eba::

   PASS  bench        30 of 30 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 1506 s

The counts given to the steps add up to 15 at most. Sampled every 2 s, the
CI's own running threads stayed at or under 15 in 91% of the samples. The
function checks' bench builds run more threads than ``-j`` for short spells,
mostly 16 or 17, with single samples up to 36 while both levels built their
benches at once. Peak resident memory was 25.0 GB on a1a1a5c and 23.2 GB on
5008eba, both while the top's mutated bench was compiled (21.5 GB before).

Both runs shared the machine with other work, about 10 running threads on
average beside the CI's own, and the sequential run did too. The figures are
therefore on the slow side for a machine that runs CI alone, and each
arrangement was measured once. A run on 68db94a, whose bench did not build,
showed the failure path. Both function steps failed with the end of their logs
printed, the other 13 passed, and the run ended with ``13 passed, 2 failed``
and exit status 1. A step left out because a step it needs failed was seen
only in a trial by hand.

A later run of ``.ci/run`` on a clean clone of commit 34d44a0, with the top's
whole sign-off finished and little else on the machine, passed all 15 steps
in 1,132 s (18.9 minutes): lane-function 454 s, top-function 1,132 s, the
rest beside them.

A run of ``.ci/run`` with an empty HOME on a clean clone of commit 8aefbba,
beside a whole ``make signoff`` on the same machine (its lane sign-off on 6
threads), passed all 15 steps in 834 s (13.9 minutes): lane-function 305 s,
top-function 834 s, the rest beside them.

With the ECO's two steps (``eco1-function`` and, after it,
``eco1-fourstate-top``), a run of ``.ci/run`` with an empty HOME on a clean
clone of commit 1a15930, alone on the machine, passed all 17 steps in 819 s
(13.7 minutes): top-function 818 s, lane-function 348 s, eco1-function 87 s,
eco1-fourstate-top 7 s, the rest beside them.

Without the ECO's steps and with the new restarts of run l2, a run of
``.ci/run`` with an empty HOME on a clean clone of commit aa0ad31, beside the
start of the release run of w10, passed 14 of its 15 steps in 1,215 s (20.3
minutes), set by top-function (1,215 s). lane-function failed in 2 s, because
a process of an earlier, stopped try in the same folder still wrote into its
output folder; run again alone in that checkout it passed in 573 s.
