r1: first clock tree and routing of the lane
============================================

The placed lane of p1 was taken through its clock trees, timing and hold
repair, global and detailed routing to M6, filler and decap cells and the GDS,
and sign-off's slack, electrical and clock checks were run on it (its other
checks were not run).

Trees: built on M5 and M6 from strong LVT buffers with the skew bounded at
50 ps. The scan_en tree is kept as placed.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS
     - Worst hold at FF (ps)
     - Other
   * - clock tree and repair
     - +26.2
     - 0
     - +9.7
     - 2,616 hold buffers
   * - global route
     - +13.2
     - 0
     - +10.0
     - overflow 0
   * - detailed route, extracted
     - +15.8
     - 0
     - +7.7
     - router DRC 0
   * - sign-off (slack, electrical, clocks)
     - +21.8 (shift +63.3)
     - 0
     - +7.0 (func and shift)
     - 30/30, 13/13 and 28/28 items pass

Insertion delay at SS: clk_core 143 to 186 ps (the lane's share is 300 ps),
clk_hrx 137 to 182, clk_htx 138 to 173, clk_lrx 160 to 211; skew 36 to 51 ps
per clock by the flow's report. Sign-off gives clock_latency 183 ps,
clock_skew 16.5 ps, port_skew 8.6 ps and clock_slew 40 ps. Hold buffers are
3,576 cells, 278 um2, 3.7% of the 7,487 um2 of cells (limit 10%); the routed
lane is at 67.6% utilization.

Three failures decided the settings:

* Global routing first overflowed by 16 at a column of line TX registers near
  x = 227 um, whose outputs run east. Routing reserves of 0.2 on M2 and 0.1 on
  M4 and M6 gave no overflow at any step.
* 27 signal ports had lost their own buffer (two htx_data bits driven by
  inverters, a reset pin straight into a flop, and scan_in ports whose buffers
  the repair after the tree removed). Port buffers are now put back before
  global routing.
* The first sign-off run failed hold in mode shift by up to 39.7 ps at the
  chain heads and slew on six scan inputs, because the func constraints hold
  scan_in at 0 and the flow never repaired those nets. After the tree the flow
  now times scan_in from the shift mode's budget, and the rerun passed.

Weak or not run: hold at FF has only 7 ps, and flat timing at the top can be a
few ps worse. IR drop was not run in sign-off; the flow's own estimate with its
default feed points is 41 mV. KLayout DRC and LVS were not run. The ASAP7
platform has no metal fill rules, so the fill is cells only.
