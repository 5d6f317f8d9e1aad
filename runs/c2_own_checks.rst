c2: the project's own checks on the upright SRAM floorplan
=========================================================

The own checks ran on the routed lane of w4 and the routed top of r4 (after
its ECO stage), from ``make flat-timing targets-check offset-table scan-shift``
with ``LANE_SIGNOFF=build/signoff/ifec_lane`` (the lane's netlist and SPEF as
sign-off extracted them), at commits 5cc6a77 to c0fdc5d. All four pass.

Flat timing across both levels (eight lane copies in the top, one corner a
session):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +28.2 ps (lane 3, line gearbox to precoder), TNS 0
     - +27.3 ps
   * - func, FF
     - -
     - +8.2 ps (lane 7, TX FIFO entries on a scan path)
   * - shift, SS
     - +57.8 ps (rx_enable into lane 6)
     - +27.3 ps
   * - shift, FF
     - -
     - +8.2 ps

Every path across a lane's edge has at least +57.8 ps of setup at SS (the
enables into lane 6; the ltx outputs +108.5 ps and more).

Targets that sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - SLVT share
     - 32%
     - lane 3.37%, top 22.91%, chip 4.60%
   * - hold-buffer area
     - 10%
     - lane 2.89%, top 2.42%
   * - starting utilization of the lane
     - 54%
     - 53.99% (66.70% routed)
   * - channels
     - 12 um
     - 4.08 um, all seven
   * - insertion delay at SS
     - 600 ps
     - clk_core 430.6 ps, clk_cfg 372.2 ps, clk_lrx up to 286.9 ps, clk_htx 209.9 ps, clk_hrx 202.5 ps
   * - skew at SS
     - 100 ps
     - clk_cfg 62.8 ps, clk_core 22.9 ps, clk_lrx 12.0 ps, clk_hrx 9.8 ps, clk_htx 7.9 ps
   * - SRAM clock offsets
     - 150 ps, within 15 ps of the intended at SS
     - leads of 72.5 to 87.5 ps; all 96 pins within 12.3 ps

The intended offsets are now those of the built branches at global routing
(scripts/offset_intent.py writes them from the flow's SRAM clock report); the
first reading of this check against the table of the old floorplan failed 54
of 96 pins, since that table held the old branches' leads (76 to 122 ps).

The scan shift simulation passed: ``SCAN SHIFT PASS: 195 chains, 91620
flops, every pattern bit at scan_out after its chain's length`` (the lane's
24 chains of 11,261 flops eight times, and the top's three).

The first flat timing session on this layout failed: a tie cell's net in the
top had no parasitics, since extraction had given its name (scan_out[192]) to
the port's new net. The session now passes tie cells, and chain stitching and
the ECO stage rename such a net.
