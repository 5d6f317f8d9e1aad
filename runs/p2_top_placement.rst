p2: top placement, budgets across the die and synchronizers in the channels
=========================================================================

The top was synthesized with the lane as a black box and placed with eight
abstracts of the placed lane (p1) and the 48 SRAMs in their channel runs, with
ideal clocks, at SS and FF in mode func.

The first placement missed setup by 259 ps (TNS -2,654 ps). The failing paths
ran from the north strip or the west edge to the far lanes: rst_core_n to lane
7's pin against a 500 ps budget, and the lane enables against 400 ps. The top
is 420 um tall, and the repeated wires of that run measured 0.67 ps/um at SS,
so one crossing costs about 280 ps before the launch and the walk along the
strip. The bounds were also charged twice, because the lane's timing view
counts the lane's own 300 ps share as setup time at its pin.

Fixes, in one run:

* The resets and the quasi-static enables, which need only a finite bound, get
  500 ps at the top on top of the lane's 300 ps, each with its reason in the
  SDC. The Gray-coded counts keep the flat 700 ps (finding R8).
* Lane i's status synchronizers are placed in a region at the east end of the
  channel above lane i, so the counts reach their first stage within 400 ps of
  the lane pin.
* Repair buffers that the placer had pulled into a synchronizer region are
  released from its group, and a repair and legalization pass follows detailed
  placement.

A later RTL change added watchers of every lane reset beside those
synchronizers, which left rst_hrx_n[0] at -251 ps against 500 ps from the west
edge to the channel's east end. The watch only has to lead the toggles' four
clk_cfg stages, so its bound is 1500 ps, with the reason in the SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS (ps)
     - TNS at SS (ps)
     - WNS at FF (ps)
   * - first placement
     - -258.9
     - -2,654
     - -61.5
   * - budgets, regions, repair pass
     - +77.9
     - 0
     - +300.2
   * - reset watchers at 1500 ps
     - +135.5
     - 0
     - +289.4

The floorplan check passes: die 300.0 x 420.1 um (aspect 1.401), channels
11.84 um, 48 SRAMs R90 in their runs, port buffers in the 5.04 um columns, 1,532
top flops on three clk_cfg chains of 510 and 511. Not run: clock trees, hold
repair, routing, IR drop. 83 max-slew violations remain after placement, 80 of
them on the lanes' scan outputs and the buffers behind them.
