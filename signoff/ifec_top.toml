include = "signoff/ifec_top.limits.toml"
design = "designs/ifec_top.json"
patience = 4

[files]
synth = "build/top/synth/ifec_top.v"
def = "build/top/pnr/results/asap7/ifec_top/routed/6_final.def"
gds = "build/top/pnr/results/asap7/ifec_top/routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top_shift.sdc"]

# The register files are placed R90 from run-time copies of the kit's views (made by the flow's
# make rules): the 128x64 with its supply bars 48 nm further from the pin edge, the 64x64 with its
# signal pins on M5.
[[macro]]
name = "fakeregfile_64x64"
lef = "build/top/pnr/objects/sram_views/fakeregfile_64x64.lef"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/top/pnr/objects/sram_views/fakeregfile_128x64.lef"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "ifec_lane"
lef = "build/lane/pnr/results/asap7/ifec_lane/base/views/ifec_lane.lef"
gds = "build/lane/pnr/results/asap7/ifec_lane/base/6_final.gds"
# the lane's whole sign-off run, which make signoff writes before the top's
report = "build/signoff/ifec_lane/report.json"
lib = { slow = "build/lane/pnr/results/asap7/ifec_lane/base/views/ifec_lane_slow.lib", typical = "build/lane/pnr/results/asap7/ifec_lane/base/views/ifec_lane_typ.lib", fast = "build/lane/pnr/results/asap7/ifec_lane/base/views/ifec_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# The lanes synchronize their own resets and enables; the lane's own sign-off checks those
# synchronizers, which the top sees only as pins of the lane's view.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_hrx_n", "u_lane*.rst_lrx_n", "u_lane*.rst_htx_n"]
reason = "asynchronous reset pins of the lanes, each synchronized inside the lane in its own domain"

[[crossing]]
scheme = "other"
from = ["u_regs.tx_enable", "u_regs.rx_enable"]
to = ["u_lane*.tx_enable", "u_lane*.rx_enable"]
reason = "quasi-static lane enables on clk_cfg, each caught by a two-flop synchronizer inside the lane"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on clk_cfg by the top's reset synchronizer and the lane reset watchers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are scan flops on their chains, whose D input is ignored while scan_en is 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rx_corrected*_gray", "u_lane*.rx_uncorrectable*_gray", "u_lane*.rx_lock", "u_lane*.tx_lock", "u_lane*.rx_overflow_toggle", "u_lane*.rx_underflow_toggle", "u_lane*.tx_overflow_toggle", "u_lane*.tx_underflow_toggle"]
reason = "lane locks, FIFO error toggles and 4-bit Gray event counts, each bit through a two-flop synchronizer on clk_cfg in the channel above its lane, bounded at 700 ps"

# Virtual copies of the lane clocks carry the lanes' register arrival for the port budgets.
[[timing.clock]]
name = "clk_core_*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# The locked budgets name mode func; shift keeps the same budgets, and the scan ports get a 1 ns budget on the 5 ns test clock.
[[timing.port]]
name = ["hrx*"]
modes = ["shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["htx*"]
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["lrx*"]
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["ltx*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# VDD and VSS bumps in pairs on a 50 um grid, each rail's bump fed at three points of its M9 strap
# under the pad.
[power]
sources.VDD = [
  ["M9", 15.7, 30.0], ["M9", 15.7, 35.0], ["M9", 15.7, 40.0], ["M9", 15.7, 80.0], ["M9", 15.7, 85.0], ["M9", 15.7, 90.0],
  ["M9", 15.7, 130.0], ["M9", 15.7, 135.0], ["M9", 15.7, 140.0], ["M9", 15.7, 180.0], ["M9", 15.7, 185.0], ["M9", 15.7, 190.0],
  ["M9", 15.7, 230.0], ["M9", 15.7, 235.0], ["M9", 15.7, 240.0], ["M9", 15.7, 280.0], ["M9", 15.7, 285.0], ["M9", 15.7, 290.0],
  ["M9", 15.7, 330.0], ["M9", 15.7, 335.0], ["M9", 15.7, 340.0], ["M9", 15.7, 380.0], ["M9", 15.7, 385.0], ["M9", 15.7, 390.0],
  ["M9", 65.7, 30.0], ["M9", 65.7, 35.0], ["M9", 65.7, 40.0], ["M9", 65.7, 80.0], ["M9", 65.7, 85.0], ["M9", 65.7, 90.0],
  ["M9", 65.7, 130.0], ["M9", 65.7, 135.0], ["M9", 65.7, 140.0], ["M9", 65.7, 180.0], ["M9", 65.7, 185.0], ["M9", 65.7, 190.0],
  ["M9", 65.7, 230.0], ["M9", 65.7, 235.0], ["M9", 65.7, 240.0], ["M9", 65.7, 280.0], ["M9", 65.7, 285.0], ["M9", 65.7, 290.0],
  ["M9", 65.7, 330.0], ["M9", 65.7, 335.0], ["M9", 65.7, 340.0], ["M9", 65.7, 380.0], ["M9", 65.7, 385.0], ["M9", 65.7, 390.0],
  ["M9", 115.7, 30.0], ["M9", 115.7, 35.0], ["M9", 115.7, 40.0], ["M9", 115.7, 80.0], ["M9", 115.7, 85.0], ["M9", 115.7, 90.0],
  ["M9", 115.7, 130.0], ["M9", 115.7, 135.0], ["M9", 115.7, 140.0], ["M9", 115.7, 180.0], ["M9", 115.7, 185.0], ["M9", 115.7, 190.0],
  ["M9", 115.7, 230.0], ["M9", 115.7, 235.0], ["M9", 115.7, 240.0], ["M9", 115.7, 280.0], ["M9", 115.7, 285.0], ["M9", 115.7, 290.0],
  ["M9", 115.7, 330.0], ["M9", 115.7, 335.0], ["M9", 115.7, 340.0], ["M9", 115.7, 380.0], ["M9", 115.7, 385.0], ["M9", 115.7, 390.0],
  ["M9", 165.7, 30.0], ["M9", 165.7, 35.0], ["M9", 165.7, 40.0], ["M9", 165.7, 80.0], ["M9", 165.7, 85.0], ["M9", 165.7, 90.0],
  ["M9", 165.7, 130.0], ["M9", 165.7, 135.0], ["M9", 165.7, 140.0], ["M9", 165.7, 180.0], ["M9", 165.7, 185.0], ["M9", 165.7, 190.0],
  ["M9", 165.7, 230.0], ["M9", 165.7, 235.0], ["M9", 165.7, 240.0], ["M9", 165.7, 280.0], ["M9", 165.7, 285.0], ["M9", 165.7, 290.0],
  ["M9", 165.7, 330.0], ["M9", 165.7, 335.0], ["M9", 165.7, 340.0], ["M9", 165.7, 380.0], ["M9", 165.7, 385.0], ["M9", 165.7, 390.0],
  ["M9", 215.7, 30.0], ["M9", 215.7, 35.0], ["M9", 215.7, 40.0], ["M9", 215.7, 80.0], ["M9", 215.7, 85.0], ["M9", 215.7, 90.0],
  ["M9", 215.7, 130.0], ["M9", 215.7, 135.0], ["M9", 215.7, 140.0], ["M9", 215.7, 180.0], ["M9", 215.7, 185.0], ["M9", 215.7, 190.0],
  ["M9", 215.7, 230.0], ["M9", 215.7, 235.0], ["M9", 215.7, 240.0], ["M9", 215.7, 280.0], ["M9", 215.7, 285.0], ["M9", 215.7, 290.0],
  ["M9", 215.7, 330.0], ["M9", 215.7, 335.0], ["M9", 215.7, 340.0], ["M9", 215.7, 380.0], ["M9", 215.7, 385.0], ["M9", 215.7, 390.0],
  ["M9", 265.7, 30.0], ["M9", 265.7, 35.0], ["M9", 265.7, 40.0], ["M9", 265.7, 80.0], ["M9", 265.7, 85.0], ["M9", 265.7, 90.0],
  ["M9", 265.7, 130.0], ["M9", 265.7, 135.0], ["M9", 265.7, 140.0], ["M9", 265.7, 180.0], ["M9", 265.7, 185.0], ["M9", 265.7, 190.0],
  ["M9", 265.7, 230.0], ["M9", 265.7, 235.0], ["M9", 265.7, 240.0], ["M9", 265.7, 280.0], ["M9", 265.7, 285.0], ["M9", 265.7, 290.0],
  ["M9", 265.7, 330.0], ["M9", 265.7, 335.0], ["M9", 265.7, 340.0], ["M9", 265.7, 380.0], ["M9", 265.7, 385.0], ["M9", 265.7, 390.0],
]
sources.VSS = [
  ["M9", 12.5, 30.0], ["M9", 12.5, 35.0], ["M9", 12.5, 40.0], ["M9", 12.5, 80.0], ["M9", 12.5, 85.0], ["M9", 12.5, 90.0],
  ["M9", 12.5, 130.0], ["M9", 12.5, 135.0], ["M9", 12.5, 140.0], ["M9", 12.5, 180.0], ["M9", 12.5, 185.0], ["M9", 12.5, 190.0],
  ["M9", 12.5, 230.0], ["M9", 12.5, 235.0], ["M9", 12.5, 240.0], ["M9", 12.5, 280.0], ["M9", 12.5, 285.0], ["M9", 12.5, 290.0],
  ["M9", 12.5, 330.0], ["M9", 12.5, 335.0], ["M9", 12.5, 340.0], ["M9", 12.5, 380.0], ["M9", 12.5, 385.0], ["M9", 12.5, 390.0],
  ["M9", 62.5, 30.0], ["M9", 62.5, 35.0], ["M9", 62.5, 40.0], ["M9", 62.5, 80.0], ["M9", 62.5, 85.0], ["M9", 62.5, 90.0],
  ["M9", 62.5, 130.0], ["M9", 62.5, 135.0], ["M9", 62.5, 140.0], ["M9", 62.5, 180.0], ["M9", 62.5, 185.0], ["M9", 62.5, 190.0],
  ["M9", 62.5, 230.0], ["M9", 62.5, 235.0], ["M9", 62.5, 240.0], ["M9", 62.5, 280.0], ["M9", 62.5, 285.0], ["M9", 62.5, 290.0],
  ["M9", 62.5, 330.0], ["M9", 62.5, 335.0], ["M9", 62.5, 340.0], ["M9", 62.5, 380.0], ["M9", 62.5, 385.0], ["M9", 62.5, 390.0],
  ["M9", 112.5, 30.0], ["M9", 112.5, 35.0], ["M9", 112.5, 40.0], ["M9", 112.5, 80.0], ["M9", 112.5, 85.0], ["M9", 112.5, 90.0],
  ["M9", 112.5, 130.0], ["M9", 112.5, 135.0], ["M9", 112.5, 140.0], ["M9", 112.5, 180.0], ["M9", 112.5, 185.0], ["M9", 112.5, 190.0],
  ["M9", 112.5, 230.0], ["M9", 112.5, 235.0], ["M9", 112.5, 240.0], ["M9", 112.5, 280.0], ["M9", 112.5, 285.0], ["M9", 112.5, 290.0],
  ["M9", 112.5, 330.0], ["M9", 112.5, 335.0], ["M9", 112.5, 340.0], ["M9", 112.5, 380.0], ["M9", 112.5, 385.0], ["M9", 112.5, 390.0],
  ["M9", 162.5, 30.0], ["M9", 162.5, 35.0], ["M9", 162.5, 40.0], ["M9", 162.5, 80.0], ["M9", 162.5, 85.0], ["M9", 162.5, 90.0],
  ["M9", 162.5, 130.0], ["M9", 162.5, 135.0], ["M9", 162.5, 140.0], ["M9", 162.5, 180.0], ["M9", 162.5, 185.0], ["M9", 162.5, 190.0],
  ["M9", 162.5, 230.0], ["M9", 162.5, 235.0], ["M9", 162.5, 240.0], ["M9", 162.5, 280.0], ["M9", 162.5, 285.0], ["M9", 162.5, 290.0],
  ["M9", 162.5, 330.0], ["M9", 162.5, 335.0], ["M9", 162.5, 340.0], ["M9", 162.5, 380.0], ["M9", 162.5, 385.0], ["M9", 162.5, 390.0],
  ["M9", 212.5, 30.0], ["M9", 212.5, 35.0], ["M9", 212.5, 40.0], ["M9", 212.5, 80.0], ["M9", 212.5, 85.0], ["M9", 212.5, 90.0],
  ["M9", 212.5, 130.0], ["M9", 212.5, 135.0], ["M9", 212.5, 140.0], ["M9", 212.5, 180.0], ["M9", 212.5, 185.0], ["M9", 212.5, 190.0],
  ["M9", 212.5, 230.0], ["M9", 212.5, 235.0], ["M9", 212.5, 240.0], ["M9", 212.5, 280.0], ["M9", 212.5, 285.0], ["M9", 212.5, 290.0],
  ["M9", 212.5, 330.0], ["M9", 212.5, 335.0], ["M9", 212.5, 340.0], ["M9", 212.5, 380.0], ["M9", 212.5, 385.0], ["M9", 212.5, 390.0],
  ["M9", 262.5, 30.0], ["M9", 262.5, 35.0], ["M9", 262.5, 40.0], ["M9", 262.5, 80.0], ["M9", 262.5, 85.0], ["M9", 262.5, 90.0],
  ["M9", 262.5, 130.0], ["M9", 262.5, 135.0], ["M9", 262.5, 140.0], ["M9", 262.5, 180.0], ["M9", 262.5, 185.0], ["M9", 262.5, 190.0],
  ["M9", 262.5, 230.0], ["M9", 262.5, 235.0], ["M9", 262.5, 240.0], ["M9", 262.5, 280.0], ["M9", 262.5, 285.0], ["M9", 262.5, 290.0],
  ["M9", 262.5, 330.0], ["M9", 262.5, 335.0], ["M9", 262.5, 340.0], ["M9", 262.5, 380.0], ["M9", 262.5, 385.0], ["M9", 262.5, 390.0],
]

# A read and a write of one SRAM entry in one cycle must fail the bench through the SRAM model.
[[fault]]
patch = "tests/faults/sram_collision.patch"
fails = "bench"
