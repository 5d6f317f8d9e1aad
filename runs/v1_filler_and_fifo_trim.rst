v1: line filler and FIFO fill trim
==================================

Two functional changes were made to the lane after the RTL freeze at 52235cb.
This record gives the reason for each, what changed, the sweep that sized the
trim and the synthesized size before and after.

Line filler
-----------

Cause: while the transmit side had no locked host stream (after a reset, during
the search, after a lock drop or a TX FIFO flush, and while ``tx_enable`` was
low), the gearbox got no words and the line carried zero codewords. The
precoder, starting from level 0, then holds one PAM4 level for as long as that
lasts, and a far-end CDR sees no transitions and cannot recover the clock that
its receiver needs. Our bench drives clk_lrx itself, so it could not notice. A
filler that stepped once a cycle would also have skipped bits on the gearbox's
idle cycles (it pulls on 17 of every 18), and the RTL and the model could then
disagree on the sequence.

Fix: a new unit, ``tx_filler``, sits between the interleaver and the transmit
gearbox. While no valid stream runs it feeds PRBS31 words (x^31 + x^28 + 1,
seeded to all ones at every switch to filler) on a 17-of-18 cadence of its own,
and the generator advances 200 bits only on a word that the gearbox takes. Each
switch, either way, restarts both gearboxes, and the line gearbox now emits
nothing in its restart cycle and sends an idle word (every symbol at level 1,
so the precoder alternates two levels) in any cycle in which it is short of a
line word. The precoder runs on over a switch. Seen at the ports, the new
stream's line word 0 leaves six cycles after the restart cycle, after two idle
words, and the restart cycle follows from ``tx_lock``. The specification gives
the cycles under "Stream switch" and the first filler words under "Line
filler".

The sweep bench below checked those cycles on every switch: zero on
``ltx_data`` in reset and in the first cycle after it, five idle words, then
filler line word 0 with its parity; two idle words and the marker group at
``tx_lock`` rise plus 6; two idle words and filler line word 0 at ``tx_lock``
fall plus 7. All 672 runs on the new RTL passed these checks. The lane bench, which now
checks the filler against its own model, passes in four states with the new
RTL:

.. code-block:: text

   6 filler segments, 7688 filler line words checked, longest level run outside
   the valid stream 15 symbols, 10 switches against tx_lock, 0 host words dropped
   by the RX FIFO's trim
   BENCH PASS

FIFO fill trim
--------------

Cause: a FIFO that restarts while its clocks are off frequency keeps the fill
that the clock step leaves, for good, because both sides then run at one rate.
On transmit that was known (up to 18.7 cycles after an overflow during a host
clock step, runs/u2). On receive, a reset of clk_htx alone, or an overflow,
flushes the RX FIFO while the block lock upstream stays locked, so a trim tied
to the lock search would never run, and the fill can settle a word or more
above a locked start. The sweep measured 18.6 clk_lrx cycles in that case,
above the limit of 18, even without the extra crossing stage that the floorplan
avoids.

Fix: each FIFO trims in a fixed window after every start, whatever the lock
state. The fill swings over the 18-cycle schedule, so the trim judges the
lowest fill of each period between idle cycles. On TX the reader takes an extra
word in an idle cycle of its schedule when the fill (synchronized write count
less read count) stayed above 3 for the whole period before, within the first
48 idle cycles after the read side starts. No word is lost, since the lock
compares every word it takes. The transmit lock now realigns its read schedule
at every marker match in search and confirm, so extra takes never shift the
locked stream's cadence. On RX the reader already reads every clk_htx cycle at
the write rate, and a Gray pointer may not step twice in a cycle, so the write
side drops the word after an idle cycle when its fill (write count less
synchronized read count) stayed above 8 for the whole period, within the first
48 idle cycles after it sees the read pointer move. The window waits for that,
so the fill that builds up before the reader starts is never trimmed.

The thresholds are the highest lowest fill of a period that the sweep saw after
starts with locked clocks (1 to 3 words on TX and 6 to 8 on RX), apart from the
first periods of a few TX starts. A first try
that compared the fill at the idle cycle alone trimmed one TX start in five,
because the fill at that point depends on where the marker put the schedule.

Sweep
-----

A bench of our own (kept outside the repository) runs one lane with ``ltx_data``
looped into ``lrx_data`` and clk_lrx 0.3 ns behind clk_core, so one host word
passes through both directions. The host clocks are frequency-locked at 17/18
with a random phase each, every pointer bit and ready flag crosses with its own
random delay of 0 to 700 ps, and the host stream sits at symbol offset 1 (the
worst for latency). Latencies follow the specification's definitions at the
lane's ports. Each run measures 1,500 cycles after the first start with both
locks, then applies the case, waits for both locks again and measures 1,500
cycles more. The same bench ran on the frozen RTL, with the filler checks off.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Direction
     - Before (cycles)
     - After (cycles)
     - Trims after
   * - start with locked clocks
     - 672
     - TX / RX
     - 14.53 / 15.94
     - 14.49 / 15.94
     - TX: one word in 9 of 432 starts; RX: none
   * - clk_hrx at 0.97 of its period for 300 cycles (TX overflow)
     - 96
     - TX
     - 18.19
     - 15.07
     - 363 extra words
   * - clk_hrx at 0.97 for 600 cycles
     - 48
     - TX
     - 18.30
     - 14.91
     - 599 extra words
   * - clk_hrx at 0.99 for 600 cycles
     - 48
     - TX
     - 16.61
     - 14.91
     - 64 extra words
   * - ``rst_hrx_n`` alone during clk_hrx at 0.97 for 300 cycles
     - 48
     - TX
     - 17.64
     - 14.78
     - 215 extra words
   * - clk_htx at 1.03 for 300 cycles (RX overflow)
     - 96
     - RX
     - 18.56
     - 16.87
     - 357 dropped words
   * - clk_htx at 1.01 for 600 cycles
     - 48
     - RX
     - 18.63
     - 16.75
     - 58 dropped words
   * - ``rst_htx_n`` alone during clk_htx at 1.03 for 300 cycles
     - 96
     - RX
     - 18.55
     - 16.87
     - 362 dropped words
   * - ``rst_htx_n`` alone during a phase step (clk_htx at 1.10 for 40 cycles)
     - 48
     - RX
     - 17.90
     - 16.75
     - 23 dropped words
   * - ``rst_htx_n`` alone during clk_htx at 0.97 for 300 cycles
     - 48
     - RX
     - 15.80
     - 15.80
     - none

No FIFO error occurred while the bench measured, in either version. The worst
restart now stays 0.9 cycles under the transmit limit of 16 and 1.1 under the
receive limit of 18. A restart on receive ends about one word above the best
locked start, because the threshold has to cover every phase.

Size
----

Both versions were synthesized with the lane's own script and settings, the
frozen one from a copy of its RTL, with the same synthesis build.

.. code-block:: text

   frozen  cells 37324  registers 11036  area 5978.762  worst slack -49.4244
           [FLOW-040] ... the clock of 889 ps is met with 8 ps to spare
   v1      cells 38572  registers 11261  area 6134.316  worst slack -90.7202
           [FLOW-040] ... the clock of 889 ps is met with 0 ps to spare

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
   * - frozen RTL, at the freeze
     - 37,290
     - not recorded
     - 5,992
   * - frozen RTL, this synthesis build
     - 37,324
     - 11,036
     - 5,979
   * - v1
     - 38,572
     - 11,261
     - 6,134

The change adds 1,248 cells and 156 um2 (2.6%), most of it the filler's
200-bit word register and its XOR network, and the OR into the gearbox. The
worst path before repair moved to the line gearbox's shift select, whose
register now drives 103 loads, but the estimate after buffering still meets
the clock, with the decoder's path as the worst. At the frozen outline the lane
would sit at about 55.3% utilization instead of 54%.

Not checked here
----------------

The receive latency bound is the sweep's, not a proof: the threshold of 8 is
the highest lowest-fill that the sweep saw, and a start at a phase the sweep
missed could be trimmed once by a word. The reference model, the top bench's
figures, gate-level runs, equivalence, mutants and coverage were not rerun
for this record, and the layout was not rebuilt, so the slack above is an
estimate from synthesis only.
