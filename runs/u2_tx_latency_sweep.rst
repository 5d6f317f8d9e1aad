u2: transmit latency against the FIFO's start phase
===================================================

The testbench's workload run measured at most 12.93 cycles of transmit
latency, but runs with a clock step on a lane measured up to 17.71 after the
lane's FIFO recovered from an overflow. A sweep bench of the TX FIFO, the
transmit lock and the transmit chain (kept outside the repository) varied the
clk_hrx phase against clk_core over 16 phases, the marker's position in the
read schedule over all 17, the start moment, and the delay of each pointer bit
from 0 to 700 ps, at symbol offset 1 (the worst, since the aligned word needs
the next host word).

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Latency (cycles)
     - FIFO write to read
     - Read to ltx_data
   * - start with locked clocks, no pointer delay
     - 272
     - 11.65 to 14.40
     - 3.36 to 6.10
     - 7 to 8
   * - start with locked clocks, 0 to 700 ps pointer delay
     - 272
     - 11.73 to 15.11
     - 3.43 to 6.82
     - 7 to 8
   * - restart during a clock step (0.97 of the period for 300 cycles)
     - 96
     - 17.70 to 18.69
     - up to 10.37
     - 7 to 8

Cause: an overflow during a step flushes the FIFO, and the reader starts again
at its start fill of 3 while the writer is still fast. The words gained before
the step ends stay in the FIFO for good, because both sides then run at the
same rate. The read schedule's realignment at a search match adds at most one
cycle, within the normal range.

What decided it: the limits hold for every start with frequency-locked clocks,
with 0.9 cycles to spare, and the specification now says so. A fix was worked
out and not made in this round: while the lock is still searching, the reader
may take an extra word in the idle slot whenever the synchronized fill is above
a target, which would bring the fill back before the 1,088 words of confirm.
That needs a new signal from the FIFO to the lock and a new sweep.
