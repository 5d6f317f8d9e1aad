t2: bench time and lane mutant 22
=================================

Bench time
----------

Sign-off allows 40 s for all runs of the design's own bench together, and t1
measured 39.0 s on a shared machine. Most of a run is spent waiting for locks,
which need three good markers, about 1,030 ns of simulated time, and every run
pays that once at its start. Two waits only let time pass and are gone:

* ``faults`` waited 900 cycles after its last relock with the latency check
  off, and then checked the counters. After rst_hrx_n and rst_lrx_n the clocks
  are locked, so the latency is now checked from the relock on, and the tail
  is gone. The check covers more than before.
* ``workload`` waited 150 cycles after the last case word and then another
  150 at the end of the run. The first wait is gone, and the counters are
  still read after the second.

We also ran the transmit and receive restarts of ``restarts`` side by side,
which took its simulated time from 7,149 to 6,534 ns with a separate latency
switch for the receive side in the bench model. Top mutant 18 (bit 0 of lane
4's TX FIFO write pointer synchronizer stuck at 1) then survived the top's
mutants run. It shows only as a wrong line word some 40 words after the
relock that follows the eight missing host words, and only for the phase of
that restart in the original order. Moving the gap to the same phase of the
18-cycle schedule did not bring it back. So ``restarts`` is back in its order
of release 1.0, where the quick check catches 18 again:

    BENCH FAIL lane 4 TX: line word 43 (marker 5511) expected b1e1262a...1f got b1eb2f2c...1f (at 5277.955 ns)

That a stuck pointer bit shows at one restart phase only is a weakness of the
bench, listed below. ``scenarios`` and ``resets`` are unchanged. Their waits
are relocks, marker periods, the trim window and the 126-word branches, each
of which a check needs. Every check of the bench is still made.

The times come from sign-off's bench check on 3 threads while other work ran
on the machine. "Before" is commit f612c37, "side by side" commit 1758625 and
"after" commit 088666d:

    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/bench_before
    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/bench_after
    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/bench_after2

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, before (ns)
     - Simulated, side by side (ns)
     - Simulated, after (ns)
     - Wall before / side by side / after (s)
   * - workload
     - 4,217
     - 4,084
     - 4,084
     - 3.46 / 3.69 / 5.62
   * - scenarios
     - 5,504
     - 5,504
     - 5,504
     - 5.28 / 5.24 / 9.69
   * - resets
     - 5,744
     - 5,744
     - 5,744
     - 4.64 / 5.06 / 8.45
   * - restarts
     - 7,149
     - 6,534
     - 7,149
     - 7.62 / 6.12 / 8.75
   * - faults
     - 4,475
     - 3,675
     - 3,675
     - 4.71 / 3.89 / 3.96
   * - all (``rtl_simulation_s``)
     - 27,089
     - 25,540
     - 26,156
     - 25.7 / 24.0 / 36.4

The simulated time fell by 3.4% (933 ns). The wall times follow the load of
the machine rather than the bench: the last run was made at a load average of
12 on 15 cores and took 36.4 s for less simulation than the first, which took
25.7 s. The 39.0 s of t1 was the same bench as the 25.7 s here. So the bench
does not have the headroom that was asked for: at the load of t1 it would
take about 37.7 s. The remaining time is nearly all lock time, which only
fewer runs could share. Taking ``faults`` into ``restarts`` would save its
first lock, about 1,100 ns, but it changes the run list. We have not done
that.

The workload figures are unchanged (``FIGURE tx_latency_cycles 12.93``,
``FIGURE rx_latency_cycles 15.05``), and so are the latency lines of
``restarts`` and ``resets``.

Lane mutant 22
--------------

The lane mutants run of the default draw (before any change here) gives its
exact change:

    signoff run signoff/ifec_lane.toml --only bench,mutants -j 2 --out build/signoff/lane_mutants

    survivor 22 (all): rtl/rx_gearbox.sv:89: bit 3 of 'shift[DATA_COPIES + lane / LANES_PER_COPY]'
    stuck at 0, in the logic of u_rx_gearbox.shifted_flag

In ``mutants/mutated.v`` the mutant gates the select of one multiplexer,
``shift[7][3] & ~on[22]``, which chooses between the level 4 values of flag
lanes 155 and 123 (line flags 87 and 55, above the 68 held flags). So flag
lane 123 keeps its own value at level 3 where it should take lane 155.

It cannot reach an output. The shift of every copy is registered from the next
fill, so in every cycle it is 17 less the fill in 8-bit steps. Level 3 acts at
shifts 8 to 15, that is at fills of 2 to 9 steps. A second codeword needs a
fill of 11 steps or more, since two codewords take 288 bits and a word
brings 200. So in every cycle in which lane 123 is wrong, only the first
codeword is valid. For example, at a fill of 5 steps the shift is 12, lane 123
lands on flag lane 107 (symbol 35 of the second codeword), and the gearbox
sends one codeword in that cycle. The lower levels move lane 123 down by 4 times the low three bits of
the shift, to flag lanes 95 to 123, which all belong to the second codeword
(flag lanes 72 to 143). So the mutant changes only ``codeword1_flag`` in cycles
where ``codeword1_valid`` is low.

Decoder 1 reads its flags only into its first stage, and that stage's clock
gate opens on the codeword's valid, or on the lane's reset, with scan_en at 0.
Flags loaded during a reset are never used with a valid, because the first
valid codeword after it loads the whole stage again. The earlier statement of
t1 that a two-bit error could reach this flag lane was wrong: no stimulus can,
so no test was added.

The formal check ``make gearbox-flag-proof`` compares ``rx_gearbox`` with a
copy in which flag lane 123 never takes the level 3 shift, from reset on and
with all inputs free. It asserts equal codewords and valids, and equal flags
for every valid codeword. The ABC PDR engine of SymbiYosys proves it in about
40 s. With lane 40 held instead, whose values land in the first codeword, the
same check is refuted (``make gearbox-flag-proof-fault`` prints ``engine_0
(abc pdr) returned FAIL``). Writing the engine's trace then stops the task
with an error, so that rule reads the engine's verdict from the log. The decoder's
part of the argument is read from its RTL and is not part of the proof.
Sign-off's own proof of mutant 22 reached its limit of 8 time frames without a
difference, and sign-off still counts 22 as a survivor.

Mutants runs after the change
-----------------------------

Both levels' default draws were run on the side-by-side bench (commit
1758625), the top with 2 threads and the lane with 1 while the other ran:

    signoff run signoff/ifec_top.toml --only bench,mutants -j 2 --out build/signoff/top_mutants_after
    signoff run signoff/ifec_lane.toml --only bench,mutants -j 1 --out build/signoff/lane_mutants_after

.. list-table::
   :header-rows: 1

   * - Level, bench
     - All (bar 85%)
     - Control (bar 70%)
     - Own bench alone, all / control
     - Survivors
     - Mutants check
   * - lane, release 1.0 bench
     - 93.3% (28 of 30, 3 equivalent)
     - 100% (20 of 20, 1 equivalent)
     - 86.7% / 90.0%
     - 19, 22
     - 630 s on 2 threads
   * - lane, side by side
     - 93.3% (28 of 30, 3 equivalent)
     - 100% (20 of 20, 1 equivalent)
     - 86.7% / 90.0%
     - 19, 22
     - 1,040 s on 1 thread
   * - top, side by side
     - 96.7% (29 of 30, 2 equivalent)
     - 95% (19 of 20)
     - the same
     - 18, 92
     - 1,644 s on 2 threads

Every lane mutant has the verdict it had with the release 1.0 bench. The
``run`` column now mostly names ``test=faults``, which is the shortest run and
is tried first. Mutant 22 fails on no run, as it cannot.

The bench of commit 088666d differs from the side-by-side one only in
``restarts``, which is that of release 1.0 again. No full mutants run was made
on it, for lack of time. Its runs other than ``restarts`` are those of the
runs above, so every mutant that they caught there is still caught. The
mutants that ``restarts`` caught there (top 6 and 106) and top 18 were checked
on their own against ``mutants/mutated.v`` of the top run, all five runs
in turn:

.. list-table::
   :header-rows: 1

   * - Top mutant
     - First failure, commit 088666d
   * - 6
     - ``restarts``: ``FIFO_ERRORS`` reads 00200000 after the restarts
   * - 18
     - ``restarts``: lane 4 sends a wrong line word 43 after the relock that
       follows the gap
   * - 106
     - ``restarts``: ``FIFO_ERRORS`` reads 0020ff00 after the eight missing
       host words

With no mutant selected, the run passed. So the top's default draw is again
caught in full except 92. The lane mutants that ``restarts`` caught (12 and
control 106) were caught by the same run of release 1.0 in the first lane run.

What failed or was not checked
------------------------------

* The bench is 3.4% shorter in simulated time, not the quarter that 30 s
  against 39.0 s asks for. At today's load the three bench checks took 25.7,
  24.0 and 36.4 s.
* Running the restarts side by side lost top mutant 18 and was taken back.
  That mutant shows only at one restart phase of lane 4, which is a weakness
  of the bench: a restart of the TX FIFO at every phase of the 18-cycle
  schedule, followed by a lock, would test the pointer synchronizers
  properly, but costs a relock for each phase.
* No full mutants run was made on commit 088666d, only the quick checks above.
* The formal check is not in CI, and it leaves out the decoder, whose part of
  the argument is read from its RTL.
* Lane 19 still survives, for the reasons given in t1. Lane 22 stays a
  survivor in sign-off's figures although no input can show it.
