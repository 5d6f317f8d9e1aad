l2: two lane faults of release 1.1, their tests and the repair
================================================================

Directed runs at the top's ports of release 1.1 found two faults in the lane.
Both inputs are legal. This record keeps the tests that now catch them, what
they showed before and after the repair, and the causes.

The faults
----------

**Stale words after a short receive lock.** An ``RX_ENABLE`` clear that lands
0 to 12 clk_lrx cycles after the third marker's capture ends the receive lock
a few cycles after it rose. One or two words of that short lock are still in
the pipeline and reach the RX FIFO, whose read side waits for its start fill
of three words and never starts. Nothing emptied the entries, so at the next
lock those words left first, ahead of the new lock's host word 0, with no
``FIFO_ERRORS`` bit set.

Fix (``rx_fifo``): the write side flushes, without an error toggle, once the
receive lock is low, 16 clk_lrx cycles have passed without an arriving word,
words are held and the read pointer was never seen to move. A fill of three
words starts the reader and shows its pointer moving within about 11 cycles
(two clk_htx synchronizer stages, the start register, the read pointer and two
clk_lrx stages), so a lock that ended with its reader started still runs dry
and underflows as before. The 11 cycles are our count from the RTL, not a
proof.

**A transmit lock matched in the idle cycle.** The marker's match is seen in
the cycle after its take. When a fill trim between the second and third
marker moves the third marker to schedule position 16, its match falls in the
idle cycle, which takes no word. The lock came at once, but word 1 was taken
one cycle later, so ``ltx`` carried three idle words and every line word of
the stream left in cycle r + 7 + j.

Fix (``tx_am_lock``): such a lock takes effect one cycle later, in the cycle
that takes word 1, while ``aligned_word`` still holds the marker. ``tx_lock``
rises there, and line word j leaves in r + 6 + j.

The tests
---------

Both are in the ``restarts`` run of the top bench, after its earlier cases,
and run on all eight lanes at once (``run_stepped_and_cut_restarts``):

* Transmit: each lane's ``rst_hrx_n`` is held 18 to 25 clk_hrx cycles during
  a clk_hrx step of 4.40 to 4.93% fast that ends 554 to 582 cycles after the
  release. A model of the TX read side and marker search, fed by the clock
  edges alone, gives each lock's match position and ``tx_lock`` cycle. The
  check is at the ports: line word 0 of the valid stream in cycle r + 6, with
  no third idle word. The run fails if no lock matched in the idle cycle.
* Receive: every lane's new stream is placed so that one ``RX_ENABLE`` clear
  ends 0.97 to 11.09 clk_lrx cycles after its third marker's capture. After
  the relock, a word of the cut lock at ``htx<i>_data`` fails, host word 0 of
  the new lock must come first, and its latency is measured. ``FIFO_ERRORS``
  and ``LOCK_LOST`` are read after the relocks. The run fails if no cut lock
  left words in an RX FIFO that never started.

Before and after
----------------

Before: the bench at commit b873f74 on release 1.1's lane RTL, ``signoff run
--only design,bench``, and the same binary with ``+keep_going``::

    BENCH FAIL lane 0 TX: a third idle word after filler, so the valid stream leaves a cycle late (at 7973.989 ns)
    BENCH FAIL lane 6 TX: a third idle word after filler, so the valid stream leaves a cycle late (at 7985.544 ns)
    BENCH FAIL lane 4 RX: htx word after the relock is host word 0 of the lock at line word 9095, which RX_ENABLE ended (at 9323.605 ns)
    BENCH FAIL lane 4 RX: htx word after the relock is host word 1 of the lock at line word 9095, which RX_ENABLE ended (at 9324.546 ns)
    TX restart trials: 5 of 8 with the lock match in the read schedule's idle cycle
    RX cut trials: 4 of 8 left words in an RX FIFO that never started

After: the same bench on the repaired RTL (commit fe79faa): ``restarts`` ends
with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1 lane
     - Repaired lane
   * - Transmit locks matched in the idle cycle
     - 5 of 8 (lanes 0, 1, 5, 6, 7), each with line word 0 in r + 7
     - line word 0 in r + 6 in all 8 trials
   * - Cut receive locks that left words in an unstarted RX FIFO
     - 4 of 8 (lanes 1 to 4, cut 1.72 to 2.59 cycles after the marker), 1 or 2
       words each, all at ``htx`` ahead of the new word 0
     - none of them at ``htx``; word 0 first
   * - Receive latency after the relock, beyond the branch delay
     - -
     - 14.28 to 15.10 clk_lrx cycles (limit 18)

Lane 0's cut left no word, and lanes 5 to 7 left 4, 7 and 10 words, which
started the reader, reached the host before the relock and set the RX
underflow bit as the interface says. The receive cuts fall at fixed offsets,
set by each lane's clock phase, so the run does not vary them.

Cost and what is not covered
----------------------------

The ``restarts`` run simulates 9.73 us instead of 7.0 us, and its
instruction count under callgrind rose from 57.42 G to 77.29 G (34.6%); the
other runs are unchanged. Wall times of the whole bench on the shared machine
varied by about 20% between repeats, so the change in seconds comes from the
release run (w10).

* ``tx_lock`` is not a port of the top, so r comes from the bench's model of
  the read side, which follows the FIFO's start and trim timing. A change of
  that timing that still meets the specification would need the model
  changed too.
* The receive cuts leave one or two words only between 1.7 and 2.6 cycles
  after the marker, and four lanes sit there.
* The earlier restart of the ``restarts`` run holds ``rst_hrx_n`` for 17
  clk_hrx cycles, counted at the nominal period, during its 3% fast step, so
  17 cycles of 0.913 ns or 15.5 ns, below the 16 ns that the interface asks
  for. It was left as it is, since the run's order
  catches a TX FIFO synchronizer mutant (runs/t2).
