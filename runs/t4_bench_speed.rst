t4: speed of the design's own bench
===================================

Sign-off's bench check allows 40 s for the five runs of ``ifec_top_tb``
together. After runs/t2 the simulated time (26.2 us) is close to its floor,
since nearly all of it is lock acquisition and the stretches that the checks
need, so the only lever left was the speed of the simulation itself. We
profiled where the time goes, made the bench's own code cheaper where it
cost a real share, and checked that the runs and the mutant catches did not
change.

Profile
-------

We rebuilt the bench with sign-off's own command line
(``bench/build.log.cmd`` of a bench check run) into a folder of ours, once as
it is and once with ``--prof-cfuncs`` so that every function is named after
its source line, and sampled the runs with ``perf record``. The share of
samples of the ``restarts`` run in sign-off's build at commit 97d1b65:

.. list-table::
   :header-rows: 1

   * - Part
     - Share of samples
   * - lane logic (RTL of the eight lanes with the kit's clock gate model)
     - 69.5%
   * - scheduler (trigger evaluation, event and delay queues)
     - 20.4%
   * - bench functions (lane models and checkers)
     - 10.2%

The four largest functions of the lanes take 36% of the samples on their own.
In the profiling build the largest are the shifters of ``tx_am_lock`` (line
140, 10.9%), ``tx_line_gearbox`` (line 92, 7.7%), ``rx_host_gearbox`` (line
101, 5.6%) and ``rx_gearbox`` (line 80, 3.7%), each a loop over every bit of a
wide vector that runs at every edge of its clock in all eight lanes. The RTL
is frozen, so none of that can move. The line inputs are registered at the
lane's pins, so the bench's drivers do not add evaluations of these blocks
either.

The bench's part was led by the (1+D) line decode of every ltx and lrx word
(2.5%, plus 1.0% in the Gray map it called 100 times a word), the line source
of every lrx word (1.8%, with a 64-bit division and remainder per symbol and
0.5% in the Gray map), the expected host word of the deinterleaver model (1.2%) and the level
run check outside the valid stream (0.5%). No string was formatted outside a
failure or a note, and the AXI monitor and the lane agents' processes were
below 0.1% each.

Changes
-------

Commit e7e1332 changes ``tb/ifec_tb_pkg.sv`` and ``tb/ifec_tb_checker_pkg.sv``
only:

* The line decode adds each symbol to the one before it as a vector operation
  on the whole word (``add_levels``, a sum modulo 4 within every two bits) and
  takes the Gray pair of each sum with masks. Bit flags are spread only when a
  flag is set.
* The precoder state of the case files is added to a word the same way.
* The line source steps through a codeword symbol by symbol and divides only
  at the first symbol of a word or after an origin change, the filler word is
  read once per word, and the Gray map is a plain expression.
* The expected host word is read from the four branch positions directly once
  every group is from the current stream (word 126 on). Words before that,
  which need the history of the stream before, still take the old path.

Every check of the bench is made as before. The logs of all five runs are the
same line for line as those of sign-off's build at 97d1b65 (notes, lock words
and figures, all with their simulated times), apart from the simulator's
closing report. So are the four runs of the lane bench
(``ifec_lane_tb``, ``offsets``, ``resets``, ``filler``, ``restarts``), built
with the same flags, three of which print the longest level run outside the
valid stream.
``make fourstate``, ``make fourstate-top`` and ``make bench-figures`` pass
with the new packages.

Before and after
----------------

The machine is shared, and its load average says little about the speed we
get: the same bench took 28.7 s at a load of 11 to 16 and 36.2 s at a load of
3. Runs started side by side with the old and the new bench differed by up to
38% either way. We therefore counted the instructions of each run with
valgrind's cachegrind, which does not depend on the load, on sign-off's build
of 97d1b65 and on our build of e7e1332 with the same command line:

.. list-table:: Instructions per run (millions)
   :header-rows: 1

   * - Run
     - Before (97d1b65)
     - After (e7e1332)
     - Change
   * - workload
     - 33,609
     - 32,121
     - -4.4%
   * - scenarios
     - 48,244
     - 46,322
     - -4.0%
   * - resets
     - 54,078
     - 51,807
     - -4.2%
   * - restarts
     - 60,184
     - 56,851
     - -5.5%
   * - faults
     - 42,213
     - 40,347
     - -4.4%
   * - all
     - 238,328
     - 227,448
     - -4.6%

The bench functions now take 5.5% of the samples of ``restarts``. What is left
of them is mostly the line source (1.5% to 1.8% in every run), the level run
check (0.2% to 0.6%) and, in ``faults``, the search of the injected line
errors at every codeword (1.2%). The trigger scheduling of the bench's
waits costs 1.5% to 2.1% in every run.

Sign-off's bench check, ``signoff run signoff/ifec_top.toml --only bench -j 3
--out build/signoff/NAME``, with the load average (1, 5 and 15 minutes) when
it started. Each cell gives the wall time and the speed that the run's log
reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Load
     - workload
     - scenarios
     - resets
     - restarts
     - faults
     - ``rtl_simulation_s``
   * - ``bench_base``, 97d1b65
     - 11.3, 11.9, 11.8
     - 5.07 s, 811 ns/s
     - 5.72 s, 964 ns/s
     - 6.56 s, 1,034 ns/s
     - 6.38 s, 1,121 ns/s
     - 5.05 s, 1,032 ns/s
     - 28.7 s
   * - ``before_1``, 97d1b65
     - 2.8, 4.8, 6.8
     - 4.54 s, 900 ns/s
     - 7.00 s, 786 ns/s
     - 8.04 s, 842 ns/s
     - 9.09 s, 787 ns/s
     - 7.56 s, 689 ns/s
     - 36.2 s
   * - ``after_1``, e7e1332
     - 3.6, 4.6, 6.6
     - 5.42 s, 754 ns/s
     - 6.31 s, 872 ns/s
     - 6.53 s, 1,037 ns/s
     - 12.65 s, 565 ns/s
     - 8.99 s, 580 ns/s
     - 39.9 s
   * - bench of ``mutants_speed``, e7e1332
     - 4.0, 4.3, 6.1
     - 4.02 s, 1,015 ns/s
     - 6.23 s, 883 ns/s
     - 6.42 s, 1,054 ns/s
     - 5.31 s, 1,347 ns/s
     - 4.94 s, 1,055 ns/s
     - 26.9 s
   * - bench of ``mutants_seed7_speed``, e7e1332
     - 11.8, 11.6, 10.6
     - 3.60 s, 1,141 ns/s
     - 7.07 s, 780 ns/s
     - 7.59 s, 893 ns/s
     - 6.56 s, 1,089 ns/s
     - 5.73 s, 911 ns/s
     - 30.5 s

The spread of these checks (26.9 s to 39.9 s for the same bench) is several
times the 4.6% that the changes save, so the wall times neither show the gain
nor contradict it. At the 39.0 s of the loaded release run in runs/t1, 4.6%
fewer instructions would give about 37.2 s, not 30 s. The bench's own
functions were 7% to 8% of the instructions before these changes (cachegrind,
``workload`` and ``restarts``) and are 3% to 4% now, so even a bench that cost
nothing would not reach 30 s on that machine. More headroom needs fewer simulated
cycles (fewer locks, for instance by joining runs, which changes the run
list) or a faster build of the lanes, which is sign-off's.

Mutants
-------

The default draw of the top ran on commit e7e1332 (``mutants_speed``) and
gives the figures of runs/t3: all 100% (30 of 30, 2 equivalent) and control
95% (19 of 20), with control mutant 92 the only survivor. The mutants check
took 1,027 s on 3 threads (1,088 s in t3). The mutants that only a restart or
reset phase shows are caught by the same runs as in runs/t1:

.. list-table::
   :header-rows: 1

   * - Mutants
     - Run that fails
   * - 6, 18, 106
     - ``test=restarts``
   * - 22, 91, 97, 104
     - ``test=resets``

The seed-7 draw (``mutants_seed7_speed``) gives the figures of the last
seed-7 draw of runs/t3: all 93.3% (28 of 30, 3 equivalent) and control 80%
(16 of 20, 2 equivalent), with the same survivors (12 and 30, control 95, 102,
106 and 110), in 1,546 s on 3 threads. Its timing-dependent catches fail on
the same runs, and their first failures are those of the quick checks in
runs/t3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First failure
   * - 24
     - ``test=faults``
     - ``first lock at offset 1: lane 1 RX not locked within 2100.0 ns
       (expected marker at line word 1739)``
   * - 105
     - ``test=faults``
     - ``lane 5 RX: locked at line word 4218, expected the marker at 5370``
   * - 109
     - ``test=resets``
     - ``lane 5 RX: locked at line word 2580, expected the marker at 3732``

ECO 1 bench
-----------

``patch -p1 --dry-run < eco/eco1.patch`` applies in a copy of the tree at
e7e1332, and so does ``--fuzz=0``, which ``make eco1-tree`` uses. The patch
touches ``tb/ifec_tb_pkg.sv`` only in the register map, away from the
changed functions. ``make eco1-tree`` then wrote ``build/eco1/tree``, and the
patched bench passed sign-off's bench check (33 of 33 items). We ran the same
check in the copy of 97d1b65 right after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Load
     - workload
     - scenarios
     - resets
     - restarts
     - faults
     - ``rtl_simulation_s``
   * - ``eco1_bench``, e7e1332
     - 11.3, 11.1, 10.2
     - 6.89 s, 594 ns/s
     - 10.39 s, 532 ns/s
     - 10.79 s, 649 ns/s
     - 10.02 s, 721 ns/s
     - 7.80 s, 674 ns/s
     - 45.8 s
   * - ``eco1_bench_before``, 97d1b65
     - 12.8, 11.6, 10.4
     - 6.23 s, 657 ns/s
     - 5.18 s, 1,066 ns/s
     - 7.31 s, 958 ns/s
     - 9.61 s, 751 ns/s
     - 4.95 s, 1,063 ns/s
     - 33.3 s

The two checks ran a minute apart at about the same load and differ by 38%, this
time against the change, which is the spread seen above. Sign-off noted on
the first one that ``the runs took 46 s in all; over 40 s makes gatesim and
mutants slow``. The patched bench's instructions were not counted. The patch
adds checks in ``ifec_top_tb.sv`` and ``ifec_tb_axi.sv`` and none in the
functions changed here, so it saves the same work per cycle.

Commands
--------

::

    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/bench_base
    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/before_1
    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/after_1
    signoff run signoff/ifec_top.toml --only bench,mutants -j 3 --out build/signoff/mutants_speed
    signoff run signoff/ifec_top.toml --only bench,mutants --seed 7 -j 3 --out build/signoff/mutants_seed7_speed
    signoff run signoff/ifec_lane.toml --only bench -j 3 --out build/signoff/lane_bench
    make eco1-tree
    signoff run signoff/ifec_top_eco1.toml --only bench -j 3 --out build/signoff/eco1_bench
    signoff run signoff/ifec_top_eco1.toml --only bench -j 3 --out build/signoff/eco1_bench_before
    perf record -F 999 obj/bench +verilator+seed+1 +test=restarts +period_ns=0.8889
    valgrind --tool=cachegrind --cache-sim=no obj/bench +verilator+seed+1 +test=NAME +period_ns=0.8889

``before_1`` and ``eco1_bench_before`` ran in a copy of commit 97d1b65
(``git archive``). The bench binaries were built with sign-off's command line from
``build/signoff/bench_base/bench/build.log.cmd`` with another ``--Mdir``, and
run from the repository root.

Not checked
-----------

* The goal of about 30 s on a loaded release run is not met, and no release
  run (``make signoff``) was made.
* Sign-off's gatesim check, which repeats the bench on the netlists, was not
  run.
* The patched bench of ECO 1 was not run against mutants, and its
  instructions were not counted.
* The instruction counts come from one run each under cachegrind. They show
  the work saved, not how much faster a run is on a loaded machine.
* The lane's mutant draws were not run again. The lane bench's logs are
  unchanged.
* The functions that were rewritten were also compared with their old
  versions on 200,000 random words each (line decode with and without flags,
  the precoder state, the direct read of the expected word), with no
  difference, and a planted fault in the new sum was found. That comparison is
  not part of the repository.
* The rest of the bench's own cost (the line source, the level run check and
  the search of injected errors) was not changed.
