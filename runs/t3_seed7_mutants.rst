t3: the top's seed-7 mutant draw
================================

In runs/t1 the top's seed-7 draw, made at commit 7fc001a with four bench
runs, gave 86.7% of all mutants and 65% of control mutants, below the 70%
bar, with eleven survivors. The ``faults`` run was added after that draw and
caught 17 and 94 one by one, but the draw was not run again. We ran it again
against the release bench (f612c37), wrote tests for the survivors that a
test can reach, checked each against the mutated netlist, and ran the draw a
third time with them, together with the default draw.

Draws
-----

Each draw ran on its own folder under ``build/signoff``. The mutants check
time is sign-off's ``seconds`` of the ``mutants`` check, on a machine shared
with other work (load average 10 to 17).

.. list-table::
   :header-rows: 1

   * - Draw and bench
     - All (bar 85%)
     - Control (bar 70%)
     - Survivors
     - Mutants check
   * - seed 7, t1 (7fc001a, four runs)
     - 86.7% (26 of 30)
     - 65% (13 of 20)
     - 12, 17, 24, 30; control 94, 95, 102, 105, 106, 109, 110
     - 1,689 s on 3 threads
   * - seed 7, before (f612c37, ``top_mutants_seed7``)
     - 90.0% (27 of 30, 3 equivalent)
     - 70% (14 of 20, 2 equivalent)
     - 12, 24, 30; control 95, 102, 105, 106, 109, 110
     - 1,455 s on 4 threads
   * - seed 7, after (caa2586, ``top_mutants_seed7_after``)
     - 93.3% (28 of 30, 3 equivalent)
     - 80% (16 of 20, 2 equivalent)
     - 12, 30; control 95, 102, 106, 110
     - 1,487 s on 3 threads
   * - default, after (caa2586, ``top_mutants_default``)
     - 100% (30 of 30, 2 equivalent)
     - 95% (19 of 20)
     - control 92
     - 1,088 s on 3 threads

Against the release bench, 17 fails on ``test=faults`` (``FIFO_ERRORS``
reads 00000002 after rst_hrx_n and rst_lrx_n with the overflow toggles
changed) and 94 on ``test=faults`` (lane 3 sends a host word with bit 100 of a
codeword wrong), as the quick checks of t1 had shown. That puts control at
70%, on the bar. Between the seed-7 draws before and after, no mutant changed
its verdict or the run that catches it except 24, 105 and 109 (compared line
by line in ``mutants.csv``). The default draw gives the figures of runs/w8,
with 92 the only survivor, so no former catch was lost.
Two mutants are now reported on another run than in w8 (22 and 97 on
``test=restarts``, where w8 gave ``test=faults``).

New tests
---------

Sign-off's notes give each survivor's place, and we traced 24, 105 and 109
into the mutated netlist (``mutants/mutated.v``) to find what they change.

* 24 inverts bit 1 of the receive lock's next shift in lane 1, whenever the
  search slips. The search then visits offsets 0, 3, 2, 1, 4, 7, 6, 5 and so
  on, instead of 0, 1, 2, 3. Every offset is still reached, and a line at
  offset 0 or 2 locks at the same marker as before, which is why the bench
  never saw it. The generated lines of the top's bench are all at offset 0,
  and only lane 0 of ``scenarios`` takes a line at offset 3 from the
  ``offset`` case. A line at offset 1 locks two marker periods late.
* 105 and 109 remove one term each of lane 5's marker compare, which counts
  the wrong bits of the marker group in a tree of saturating partial sums.
  105 removes the term that counts one wrong bit in bits 16 to 19 with two in
  bits 20 to 23 as three, and 109 the term that counts one in bits 36 and 37
  with one in 38 and 39 as two. A marker with exactly four wrong bits in such
  a spread is then taken as a match. As for 92 of the default draw (t1), only
  a lock state in which one rejected marker shows can catch them.

The new stimulus sits in two small functions of ``tb/ifec_top_tb.sv`` and acts
on all eight lanes:

* ``receive_offset_one`` starts every lane's line of the ``faults`` run at
  offset 1, so the first receive lock comes after exactly one slip.
* ``relock_with_bad_confirm`` gives the relock after rst_lrx_n a confirm
  marker with four wrong bits in a chosen spread, and the line restarts at
  offset 0. The compare must reject it, so the lock comes two marker periods
  later. The ``faults`` run uses the spread 17, 20, 23 and 44 (one wrong bit
  in bits 16 to 19, two in 20 to 23), and the ``resets`` run 2, 26, 37 and 38
  (one in bits 36 and 37, one in 38 and 39). The first match and the marker
  after the confirm keep three wrong bits each.

The lane model's bad confirm marker takes its four bit positions from a new
field, whose default is the spread it had before (7, 19, 31 and 43), so the
``scenarios`` run and the lane bench are unchanged.

Each test was first run against the mutated netlist of the draw before, built
with sign-off's own command line into a folder of ours and run with
``+signoff_mutant=N``. With no mutant (``+signoff_mutant=150``) both changed
runs passed.

.. list-table:: Quick check against the mutated netlist of ``top_mutants_seed7``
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
   * - 105 on ``resets``, 109 on ``faults``, 30 on ``faults``
     - 
     - none, passes (each spread meets its own term only)

Survivors that remain
---------------------

Five of the six remaining survivors change nothing that the ports can show
while the design is used as the specification says. Sign-off sets none of
them aside. Its proof of each (``proofs/proofN.log``) was stopped at its 20 s
limit with an empty log, and its spread analysis either ran out of time (95
at frame 14, 102 at frame 8, 106 at frame 193, 110 with an empty log) or, for
12, found a difference in frame 1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test reaches it
   * - 12 (lane 0)
     - the RX FIFO's write side never resets its synchronizer of the read
       pointer
     - The synchronizer keeps following the read pointer during rst_lrx_n.
       The read side sees the write side's ready flag fall within two
       clk_htx edges, sets its pointer to the zero state at the next one, and
       the zero state passes the synchronizer in two clk_lrx edges, about
       6 ns after the reset is seen. A reset lasts at least 16 ns with all
       clocks running, so the synchronizer holds the reset value before the
       reset ends, and during the reset the write side neither writes nor
       trims. Only a clk_htx stopped through the whole reset would show it.
   * - 95 (lane 4)
     - the clock gate of the transmit gearbox's leftover register held open
     - The register then also loads in cycles without a word. In those
       cycles the word is zero (the filler is masked and valid words are zero
       while not valid), so it loads zero. Such cycles are the idle cycle
       of every 18-cycle period, where the fill is 0 and the leftover bits are
       already zero, and the cycles between the end of a valid stream and its
       restart, in which no message is formed and which the restart clears.
   * - 102 (lane 1)
     - one copy of the transmit shifter's select is not loaded with offset
       0's value during rst_core_n
     - Every copy loads the next offset in every cycle out of reset, so the
       copy differs only during the reset and the cycle after it. The
       shifter's output is kept only at a FIFO read, which cannot come in
       that cycle because the read side's ready flag is cleared by the same
       reset, or in the reset, where the aligned word is marked absent and is
       loaded again at the first read.
   * - 106 (lane 3)
     - the RX FIFO also writes the word of an overflow
     - The extra word goes into a free entry. The write side's view of the
       read pointer is two clk_lrx edges old, and in that time the reader,
       which reads on every clk_htx cycle once started, has taken at least
       one word, so the FIFO is not really full. The new write pointer and
       the fallen ready flag reach the read side together, which stops
       before it could read the word. A reader stalled for two clk_lrx cycles
       is needed, which the clocks of the specification never give.
   * - 110 (lane 2)
     - the TX FIFO's read pointer Gray register loads the next count
       whenever its clock gate is open
     - With the read side running, the gate is open without a read only at
       the first edge of rst_core_n, and the same edge clears the read
       side's ready flag. Pointer and flag cross on the same clk_hrx edges,
       so the write side stops in the cycle in which it first sees the
       advanced pointer, and the next clk_core edge sets the pointer to the
       zero state.

30 is reachable and stays a miss. It adds 16 instead of 24 in lane 1's TX
FIFO full test when the write count is below 12, so the full test looks for
the read pointer eight states too far ahead in half of the write pointer's
states. A full FIFO is then missed, and the write goes on into an entry that
may still be unread. With the ``faults`` run's 3% step the fill only creeps
over 12, the synchronized read pointer is two words behind the true one, and
the write that should overflow finds a free entry. The overflow then comes a
few words later, when the write count is 12 or more, and flushes the FIFO as
before. An overwritten word that is read while the stream is still checked
needs a fill that grows by two or three words while the write count passes
through 0 to 11, so a step of 30% or more, and the full moment must fall in
that half of the pointer's cycle, which depends on the lane's clock phases.
Lane 1 of the ``faults`` run meets it in the other half. A test that places
the overflow there in every lane needs the write count at a chosen host word,
or several overflows with the stream locked, each followed by a relock of
about 1.2 us. We have not written it.

An own proof of 110 was tried and is not decided. A miter of ``tx_fifo``
against a copy with the change, both clocks free, each domain's inputs
changing only at its own rising edge, the words held at zero and every flop
starting at zero, was run with sby and abc's pdr (302 flops after
``clk2fflogic``). It had not finished after 15 minutes, with one of the six
output comparisons proved and frame 46 reached on the others. k-induction
with smtbmc at depth 24 failed its induction step from an unreachable state.
The harness is not committed.

Bench time
----------

The sign-off bench check read ``rtl_simulation_s`` 26.3 s before the new
tests (``top_mutants_seed7``, load average about 5) and 36.6 s after them
(``signoff run signoff/ifec_top.toml --only bench -j 3 --out
build/signoff/bench_seed7``, load average about 12). The machine's load moved
both figures more than the tests did, so the simulated time is the fairer
measure. The ``faults`` run now ends at 6,011 ns instead of 4,475 ns (one
marker period for the slip and two for the rejected confirm) and ``resets``
at 6,768 ns instead of 5,744 ns (two marker periods), and the other runs are
unchanged. That is 2.56 us more out of about 29 us, 8.8%, or about 2.3 s at
the rate of the quiet run.

Two later bench checks on the changed bench read 36.4 s (the bench check of
the seed-7 draw after) and 29.6 s (that of the default draw, load average
about 15). The lane's bench check, which runs the same five runs of the top's
bench, read 48.3 s on one thread at a load average of 15, and sign-off noted
``the runs took 48 s in all; over 40 s makes gatesim and mutants slow``. On a
loaded machine the bench can therefore go over the 40 s with or without these
tests.

At the quiet rate the test for 24 costs about 0.5 s and those for 105 and 109
about 1 s each. All three lie in their own functions, which replace the two
loops of three-bit markers before the relocks, and in the time-outs of three
``wait_settled`` calls (2,100 ns and 2,600 ns), so a merge with the bench work
that removes idle cycles touches only those lines.

Commands
--------

::

    signoff run signoff/ifec_top.toml --only bench,mutants --seed 7 -j 4 --out build/signoff/top_mutants_seed7
    signoff run signoff/ifec_top.toml --only bench,mutants --seed 7 -j 3 --out build/signoff/top_mutants_seed7_after
    signoff run signoff/ifec_top.toml --only bench,mutants -j 3 --out build/signoff/top_mutants_default
    signoff run signoff/ifec_top.toml --only bench -j 3 --out build/signoff/bench_seed7

The quick checks reran sign-off's build command of the mutants bench
(``mutants/bench0/build.log.cmd``) with another ``--Mdir``, then ran
``obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=NAME
+period_ns=0.8889 +signoff_mutant=N`` from the repository root.

Not checked
-----------

* The lane's draws were not run again. The lane bench shares the changed
  package, but the default bad confirm spread keeps it as it was. The lane's
  bench check (``signoff run signoff/ifec_lane.toml --only bench -j 1 --out
  build/signoff/lane_bench_seed7``) passed all five runs, and the lane
  bench's ``resets`` run passed in four states (``make fourstate``). Its
  other runs were not made.
* Gate-level simulation was not run. The ``faults`` and ``resets`` runs are
  longer, so sign-off's gatesim check, which repeats every run on two
  netlists from four starts, takes longer too.
* The bench time was not measured on a quiet machine, and the margin under
  the 40 s for all runs is smaller by about 2.3 s.
* 30 has no test, and the arguments for 12, 95, 102, 106 and 110 are not
  backed by a decided proof.
