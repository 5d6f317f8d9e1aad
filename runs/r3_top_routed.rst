r3: the top routed with the planned clock structure
===================================================

After r2 the top was taken through 21 flow runs from the floorplan to the merged
GDS (each about 10 to 20 minutes on 8 threads). Run 21 in build/top/pnr is the
layout that the whole sign-off run w3 judged, on the rebuilt lane of w2. A run
in a scratch folder from the committed scripts (commit 43a82b0) gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3 (run 21)
   * - setup at SS
     - +18.4 ps
     - +66.9 ps in the flow, TNS 0
   * - hold at FF / SS
     - -131.6 ps, not repaired
     - +11.5 ps / +32.6 ps in the flow
   * - router DRC violations
     - 6,929
     - 0
   * - global route overflow
     - 0
     - 0 (two gcell edges two tracks over the adjusted capacity)
   * - hold buffers
     - 5,400 at the repair's limit
     - 322 cells, 27 um2, 1.5% of the top's 1,788 um2 of cells
   * - clk_core at the lane pins, SS
     - 357 to 638 ps
     - 200 to 204 ps (the lane adds 165 ps to its registers)
   * - clk_lrx at the lane pins, SS
     - 121 to 381 ps
     - 69 to 76 ps (the lane adds 182 ps)
   * - clk_cfg at its registers, SS
     - 375 to 599 ps
     - 256 to 294 ps
   * - SRAM clock offsets at SS, TX / RX
     - 21 ps late to 66 ps early
     - 76 to 107 ps early / 89 to 122 ps early

Causes and fixes, in the order they were found:

* Router DRC: all 6,929 markers sat at the sixteen 64x64 register files. Their
  signal pins are 24 nm squares of M4 on a 96 nm pitch. Turned R90, the pins
  lie along M4, and the patch that the router adds to each pin for M4's minimum
  area runs into the next pin. A run-time copy of the view, made by a make rule
  (flow/top/sram_view_64x64.awk), draws the pins 84 nm deep on M5, where the
  lane's wires arrive from below. The macro is a stand-in without layout, so no
  drawn shape changes, but a real memory in that slot must offer the same pin
  access (design review S3).
* Clock structure: the stock tree put the SRAMs on one macro tree. The clock
  nets are now built by script (flow/top/clock_trunks.tcl and
  clock_buffers.tcl). clk_core runs from a port buffer at the west end of the
  north edge down the west column on a balanced two-level tree to one common
  buffer per channel, which drives the lane's pin and one driver per SRAM.
  tx_mem42 has a delay buffer in front of its driver. clk_lrx runs from a port
  buffer in the east column to one common buffer just east of rx_mem126. The
  tree builder works only on clk_cfg, after its own trunk down the east column.
  A single branch for six SRAM clock pins (25 fF each) spread their arrivals by
  120 ps, hence one driver per SRAM.
* The clk_core pin moved from the middle of the north edge to its west end:
  from the middle, the common buffers came 297 ps after the pin, over the 250 ps
  share of the top.
* Hold repair runs after global route. After the tree, the placement estimate
  put up to 70 ps too much on the long SRAM clock wires, and hold repair padded
  the RX SRAM write buses with 3,149 buffers (12.8% of the top's cell area).
* Port budgets: sign-off measures them from the mean clock arrival at the port
  registers, which sit inside the lanes, where its reference cannot see. The
  host and line ports and the lanes' scan ports are therefore timed against
  virtual copies of their clocks whose source latency is the top's tree plus the
  lane's own (constraints/ifec_top_shared.sdc). The table must be derived again
  whenever either tree changes.
* Scan ports got port buffers, and repairs see them with their shift budgets.
  repair_design after global route was tried and dropped (5,400 buffers, and
  3,854 router markers in run 17).

Open: the eight lanes' scan_out[0] reach 0.327 ns of transition at SS (limit
0.32 ns). The lane's view gives that output 285 ps at no load, from 39.5 fF of
the lane's own wire behind the pin, so the fix is a buffer at the chain end
inside the lane.
