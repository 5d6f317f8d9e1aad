r2: first clock tree and routing of the top
===========================================

The top was taken from the routed lane's views (r1) through clock trees,
global and detailed routing to M7 and the merged GDS, as a first pass of its
own flow variant. The layout is not usable yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Worst hold (ps)
     - Routing
   * - placement, ideal clocks
     - +63.8
     - -
     - -
   * - stock clock trees, setup repair only
     - +15.8
     - -187.9
     - -
   * - global route
     - -14.2 (TNS -32.6)
     - -172.8
     - overflow 0
   * - detailed route, extracted
     - +18.4
     - -131.6 at FF (TNS -109,920)
     - 6,929 router DRC violations

Clock trees at SS: clk_core 357 to 638 ps of insertion with 281 ps of skew,
clk_cfg 375 to 599 ps, clk_lrx 121 to 381 ps; the limits are 600 and 100 ps. The
SRAM clock pins arrived from 21 ps late to 66 ps early against the lanes'
registers, against the plan's 60 to 150 ps early.

Causes found on the way:

* The SRAM clock pins hung on the net that drives the lane's clock pin took
  the lane pin from 370 to 850 to 1,080 ps. Buffers in front of the SRAMs were
  legalized 165 um away, because the channels have no rows beside the SRAMs.
  The plan's common buffer per channel needs a placement area for clock buffers
  next to each SRAM group: a floorplan change.
* Full hold repair on the stock tree stopped at its buffer limit with 5,396
  buffers, so this pass repaired setup only.
* 1,568 pins of the 128x64 SRAMs had no access point, because the supply bars
  of its LEF reach 0.048 um from the pin edge. A run-time copy of the view
  outside the repository starts them at 0.096 um, as the 64x64 view does.
* The write-mask pins of all 48 SRAMs were tied to one tie cell each way, and
  the repair split them into one tie per pin at the channel ends (1.04 M um of
  wire, global route failed). One tie pair per SRAM brought it to overflow 0.

Open: the SRAM clock plan and its buffer area, hold repair, the router's DRC
violations, one SPEF per corner.
