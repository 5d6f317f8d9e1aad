p1: first placement of the lane
===============================

The lane netlist of the RTL after the latency cuts (FLAG_CANDIDATES 2, 37,549
cells, 11,036 flops, 5,992 um2) was taken through the floorplan, scan swap,
grid, global placement with chain stitching, repair and detailed placement,
with ideal clocks. Timing is at SS in mode func with 5% derates and 27 ps of
setup uncertainty.

Floorplan, from the flow's log::

  Lane outline: cells 5991.9 um2, core 289.386 x 38.340 um (54.0 %), lane 290.466 x 39.420 um, die 300.5 x 421.4 um
  west edge: 406 pins on 1397 tracks (29.1 %)
  east edge: 501 pins on 1397 tracks (35.9 %)
  north edge: 768 pins on 6051 tracks (12.7 %)

Result, from the placement report::

  11036 scan flops, 46 clock gates
  setup: worst slack 45.4 ps, total negative slack 0.0 ps
    worst slack at slow: 45.4 ps
    worst slack at fast: 173.7 ps
  utilization: 64.1 % of the core (7117 um2 of cells)

The worst paths are the precoder's prefix sum (line gearbox register to the
ltx_data register, 17 to 18 levels, +45 ps), the TX FIFO's read select into
the symbol shifter (15 levels, +54 ps) and the decoder's second stage (23 to 26
levels, +69 ps). Utilization rose from 54% to 64% with the scan flops, taps and
repair buffers.

Chains, 24 in all: clk_hrx 5 x 490 flops, clk_core 6 x 423, clk_lrx 12 x 484,
clk_htx 1 x 245. scan_en has its own buffer tree.

What decided it: the lane meets setup at SS after placement with margin, so no
RTL change is needed for timing before the clock tree. Not run here: clock
tree, hold repair, routing and extraction. The figures rest on the flow's wire
estimates.
