c1: the project's own checks on the routed design
=================================================

The checks that sign-off does not make were run on the routed top of r3 (run
21) with the rebuilt lane of w2, taken as sign-off exported and extracted it
(`make flat-timing targets-check offset-table checks-self-test scan-shift`,
commit 5099bcd). Each of them is first seen to fail on a bad input: a cut top
SPEF, a negative slack, an offset moved by 20 ps, a lane moved 1 um south, and
a lane chain with two flops swapped.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat timing, func: setup at SS, hold at SS / FF
     - no violation
     - +23.2 ps, +23.4 ps / +7.1 ps, TNS 0
   * - flat timing, shift: setup at SS, hold at SS / FF
     - no violation
     - +103.4 ps, +23.4 ps / +7.1 ps, TNS 0
   * - worst path across a lane's edge, func: setup SS, hold FF
     - no violation
     - +103.4 ps (a clk_cfg enable into lane 6), +34.4 ps (lrx0_data into lane 0)
   * - SLVT share: lane, top, chip
     - 32%
     - 2.3%, 10.1%, 2.7%
   * - hold buffers: lane, top
     - 10% of cell area
     - 3.1% (2,931), 1.5% (322)
   * - lane utilization at start / final
     - 54% at start
     - 54.0% / 67.2%
   * - channels between lanes
     - 12 um
     - 11.84 um, all seven
   * - insertion delay at SS, worst clock
     - 600 ps
     - clk_core 393 ps, clk_cfg 314 ps, clk_lrx 277 to 287 ps, clk_htx 201 ps,
       clk_hrx 189 ps
   * - skew at SS, offset pins aside, worst domain
     - 100 ps
     - clk_cfg 37.4 ps, clk_lrx 17 ps, clk_core 12.9 ps
   * - SRAM clock offsets: extracted against intended at SS
     - 15 ps, and 150 ps from the balanced arrival
     - 96 pins within 4.4 ps; leads of 76 to 122 ps
   * - scan shift through every chain
     - each pattern at scan_out after exactly the chain's length
     - lane 24 chains (11,036 flops), top 195 chains (89,820 flops)

Flat timing agrees with the two sign-off runs: the worst hold at FF (+7.1 ps)
is the lane's own, inside its RX FIFO, and every path across a lane's edge
keeps more than 30 ps. The lane's exceptions are applied again to each lane
instance, since the top's constraints see the lanes only at their pins.

The bench figures (`make bench-figures`) are those of the workload run:
1,000 words per 1,000 cycles, 12.93 cycles of transmit and 15.11 of receive
latency beyond the branch delay, 69.4% decoder occupancy.

Not run here: the four-state runs, which CI runs on every landing.
