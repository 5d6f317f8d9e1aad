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

# The register files are placed upright from the kit's own views.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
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
# bump sources, written by scripts/bump_sources.py from the die size; do not edit
sources.VDD = [
  ["M9", 12.5, 32.5], ["M9", 12.5, 37.5], ["M9", 12.5, 42.5], ["M9", 12.5, 47.5], ["M9", 17.5, 32.5], ["M9", 17.5, 37.5],
  ["M9", 17.5, 42.5], ["M9", 17.5, 47.5], ["M9", 22.5, 32.5], ["M9", 22.5, 37.5], ["M9", 22.5, 42.5], ["M9", 22.5, 47.5],
  ["M9", 27.5, 32.5], ["M9", 27.5, 37.5], ["M9", 27.5, 42.5], ["M9", 27.5, 47.5], ["M9", 12.5, 82.5], ["M9", 12.5, 87.5],
  ["M9", 12.5, 92.5], ["M9", 12.5, 97.5], ["M9", 17.5, 82.5], ["M9", 17.5, 87.5], ["M9", 17.5, 92.5], ["M9", 17.5, 97.5],
  ["M9", 22.5, 82.5], ["M9", 22.5, 87.5], ["M9", 22.5, 92.5], ["M9", 22.5, 97.5], ["M9", 27.5, 82.5], ["M9", 27.5, 87.5],
  ["M9", 27.5, 92.5], ["M9", 27.5, 97.5], ["M9", 12.5, 132.5], ["M9", 12.5, 137.5], ["M9", 12.5, 142.5], ["M9", 12.5, 147.5],
  ["M9", 17.5, 132.5], ["M9", 17.5, 137.5], ["M9", 17.5, 142.5], ["M9", 17.5, 147.5], ["M9", 22.5, 132.5], ["M9", 22.5, 137.5],
  ["M9", 22.5, 142.5], ["M9", 22.5, 147.5], ["M9", 27.5, 132.5], ["M9", 27.5, 137.5], ["M9", 27.5, 142.5], ["M9", 27.5, 147.5],
  ["M9", 12.5, 182.5], ["M9", 12.5, 187.5], ["M9", 12.5, 192.5], ["M9", 12.5, 197.5], ["M9", 17.5, 182.5], ["M9", 17.5, 187.5],
  ["M9", 17.5, 192.5], ["M9", 17.5, 197.5], ["M9", 22.5, 182.5], ["M9", 22.5, 187.5], ["M9", 22.5, 192.5], ["M9", 22.5, 197.5],
  ["M9", 27.5, 182.5], ["M9", 27.5, 187.5], ["M9", 27.5, 192.5], ["M9", 27.5, 197.5], ["M9", 12.5, 232.5], ["M9", 12.5, 237.5],
  ["M9", 12.5, 242.5], ["M9", 12.5, 247.5], ["M9", 17.5, 232.5], ["M9", 17.5, 237.5], ["M9", 17.5, 242.5], ["M9", 17.5, 247.5],
  ["M9", 22.5, 232.5], ["M9", 22.5, 237.5], ["M9", 22.5, 242.5], ["M9", 22.5, 247.5], ["M9", 27.5, 232.5], ["M9", 27.5, 237.5],
  ["M9", 27.5, 242.5], ["M9", 27.5, 247.5], ["M9", 12.5, 282.5], ["M9", 12.5, 287.5], ["M9", 12.5, 292.5], ["M9", 12.5, 297.5],
  ["M9", 17.5, 282.5], ["M9", 17.5, 287.5], ["M9", 17.5, 292.5], ["M9", 17.5, 297.5], ["M9", 22.5, 282.5], ["M9", 22.5, 287.5],
  ["M9", 22.5, 292.5], ["M9", 22.5, 297.5], ["M9", 27.5, 282.5], ["M9", 27.5, 287.5], ["M9", 27.5, 292.5], ["M9", 27.5, 297.5],
  ["M9", 12.5, 332.5], ["M9", 12.5, 337.5], ["M9", 12.5, 342.5], ["M9", 12.5, 347.5], ["M9", 17.5, 332.5], ["M9", 17.5, 337.5],
  ["M9", 17.5, 342.5], ["M9", 17.5, 347.5], ["M9", 22.5, 332.5], ["M9", 22.5, 337.5], ["M9", 22.5, 342.5], ["M9", 22.5, 347.5],
  ["M9", 27.5, 332.5], ["M9", 27.5, 337.5], ["M9", 27.5, 342.5], ["M9", 27.5, 347.5], ["M9", 12.5, 382.5], ["M9", 12.5, 387.5],
  ["M9", 12.5, 392.5], ["M9", 12.5, 397.5], ["M9", 17.5, 382.5], ["M9", 17.5, 387.5], ["M9", 17.5, 392.5], ["M9", 17.5, 397.5],
  ["M9", 22.5, 382.5], ["M9", 22.5, 387.5], ["M9", 22.5, 392.5], ["M9", 22.5, 397.5], ["M9", 27.5, 382.5], ["M9", 27.5, 387.5],
  ["M9", 27.5, 392.5], ["M9", 27.5, 397.5], ["M9", 62.5, 32.5], ["M9", 62.5, 37.5], ["M9", 62.5, 42.5], ["M9", 62.5, 47.5],
  ["M9", 67.5, 32.5], ["M9", 67.5, 37.5], ["M9", 67.5, 42.5], ["M9", 67.5, 47.5], ["M9", 72.5, 32.5], ["M9", 72.5, 37.5],
  ["M9", 72.5, 42.5], ["M9", 72.5, 47.5], ["M9", 77.5, 32.5], ["M9", 77.5, 37.5], ["M9", 77.5, 42.5], ["M9", 77.5, 47.5],
  ["M9", 62.5, 82.5], ["M9", 62.5, 87.5], ["M9", 62.5, 92.5], ["M9", 62.5, 97.5], ["M9", 67.5, 82.5], ["M9", 67.5, 87.5],
  ["M9", 67.5, 92.5], ["M9", 67.5, 97.5], ["M9", 72.5, 82.5], ["M9", 72.5, 87.5], ["M9", 72.5, 92.5], ["M9", 72.5, 97.5],
  ["M9", 77.5, 82.5], ["M9", 77.5, 87.5], ["M9", 77.5, 92.5], ["M9", 77.5, 97.5], ["M9", 62.5, 132.5], ["M9", 62.5, 137.5],
  ["M9", 62.5, 142.5], ["M9", 62.5, 147.5], ["M9", 67.5, 132.5], ["M9", 67.5, 137.5], ["M9", 67.5, 142.5], ["M9", 67.5, 147.5],
  ["M9", 72.5, 132.5], ["M9", 72.5, 137.5], ["M9", 72.5, 142.5], ["M9", 72.5, 147.5], ["M9", 77.5, 132.5], ["M9", 77.5, 137.5],
  ["M9", 77.5, 142.5], ["M9", 77.5, 147.5], ["M9", 62.5, 182.5], ["M9", 62.5, 187.5], ["M9", 62.5, 192.5], ["M9", 62.5, 197.5],
  ["M9", 67.5, 182.5], ["M9", 67.5, 187.5], ["M9", 67.5, 192.5], ["M9", 67.5, 197.5], ["M9", 72.5, 182.5], ["M9", 72.5, 187.5],
  ["M9", 72.5, 192.5], ["M9", 72.5, 197.5], ["M9", 77.5, 182.5], ["M9", 77.5, 187.5], ["M9", 77.5, 192.5], ["M9", 77.5, 197.5],
  ["M9", 62.5, 232.5], ["M9", 62.5, 237.5], ["M9", 62.5, 242.5], ["M9", 62.5, 247.5], ["M9", 67.5, 232.5], ["M9", 67.5, 237.5],
  ["M9", 67.5, 242.5], ["M9", 67.5, 247.5], ["M9", 72.5, 232.5], ["M9", 72.5, 237.5], ["M9", 72.5, 242.5], ["M9", 72.5, 247.5],
  ["M9", 77.5, 232.5], ["M9", 77.5, 237.5], ["M9", 77.5, 242.5], ["M9", 77.5, 247.5], ["M9", 62.5, 282.5], ["M9", 62.5, 287.5],
  ["M9", 62.5, 292.5], ["M9", 62.5, 297.5], ["M9", 67.5, 282.5], ["M9", 67.5, 287.5], ["M9", 67.5, 292.5], ["M9", 67.5, 297.5],
  ["M9", 72.5, 282.5], ["M9", 72.5, 287.5], ["M9", 72.5, 292.5], ["M9", 72.5, 297.5], ["M9", 77.5, 282.5], ["M9", 77.5, 287.5],
  ["M9", 77.5, 292.5], ["M9", 77.5, 297.5], ["M9", 62.5, 332.5], ["M9", 62.5, 337.5], ["M9", 62.5, 342.5], ["M9", 62.5, 347.5],
  ["M9", 67.5, 332.5], ["M9", 67.5, 337.5], ["M9", 67.5, 342.5], ["M9", 67.5, 347.5], ["M9", 72.5, 332.5], ["M9", 72.5, 337.5],
  ["M9", 72.5, 342.5], ["M9", 72.5, 347.5], ["M9", 77.5, 332.5], ["M9", 77.5, 337.5], ["M9", 77.5, 342.5], ["M9", 77.5, 347.5],
  ["M9", 62.5, 382.5], ["M9", 62.5, 387.5], ["M9", 62.5, 392.5], ["M9", 62.5, 397.5], ["M9", 67.5, 382.5], ["M9", 67.5, 387.5],
  ["M9", 67.5, 392.5], ["M9", 67.5, 397.5], ["M9", 72.5, 382.5], ["M9", 72.5, 387.5], ["M9", 72.5, 392.5], ["M9", 72.5, 397.5],
  ["M9", 77.5, 382.5], ["M9", 77.5, 387.5], ["M9", 77.5, 392.5], ["M9", 77.5, 397.5], ["M9", 112.5, 32.5], ["M9", 112.5, 37.5],
  ["M9", 112.5, 42.5], ["M9", 112.5, 47.5], ["M9", 117.5, 32.5], ["M9", 117.5, 37.5], ["M9", 117.5, 42.5], ["M9", 117.5, 47.5],
  ["M9", 122.5, 32.5], ["M9", 122.5, 37.5], ["M9", 122.5, 42.5], ["M9", 122.5, 47.5], ["M9", 127.5, 32.5], ["M9", 127.5, 37.5],
  ["M9", 127.5, 42.5], ["M9", 127.5, 47.5], ["M9", 112.5, 82.5], ["M9", 112.5, 87.5], ["M9", 112.5, 92.5], ["M9", 112.5, 97.5],
  ["M9", 117.5, 82.5], ["M9", 117.5, 87.5], ["M9", 117.5, 92.5], ["M9", 117.5, 97.5], ["M9", 122.5, 82.5], ["M9", 122.5, 87.5],
  ["M9", 122.5, 92.5], ["M9", 122.5, 97.5], ["M9", 127.5, 82.5], ["M9", 127.5, 87.5], ["M9", 127.5, 92.5], ["M9", 127.5, 97.5],
  ["M9", 112.5, 132.5], ["M9", 112.5, 137.5], ["M9", 112.5, 142.5], ["M9", 112.5, 147.5], ["M9", 117.5, 132.5], ["M9", 117.5, 137.5],
  ["M9", 117.5, 142.5], ["M9", 117.5, 147.5], ["M9", 122.5, 132.5], ["M9", 122.5, 137.5], ["M9", 122.5, 142.5], ["M9", 122.5, 147.5],
  ["M9", 127.5, 132.5], ["M9", 127.5, 137.5], ["M9", 127.5, 142.5], ["M9", 127.5, 147.5], ["M9", 112.5, 182.5], ["M9", 112.5, 187.5],
  ["M9", 112.5, 192.5], ["M9", 112.5, 197.5], ["M9", 117.5, 182.5], ["M9", 117.5, 187.5], ["M9", 117.5, 192.5], ["M9", 117.5, 197.5],
  ["M9", 122.5, 182.5], ["M9", 122.5, 187.5], ["M9", 122.5, 192.5], ["M9", 122.5, 197.5], ["M9", 127.5, 182.5], ["M9", 127.5, 187.5],
  ["M9", 127.5, 192.5], ["M9", 127.5, 197.5], ["M9", 112.5, 232.5], ["M9", 112.5, 237.5], ["M9", 112.5, 242.5], ["M9", 112.5, 247.5],
  ["M9", 117.5, 232.5], ["M9", 117.5, 237.5], ["M9", 117.5, 242.5], ["M9", 117.5, 247.5], ["M9", 122.5, 232.5], ["M9", 122.5, 237.5],
  ["M9", 122.5, 242.5], ["M9", 122.5, 247.5], ["M9", 127.5, 232.5], ["M9", 127.5, 237.5], ["M9", 127.5, 242.5], ["M9", 127.5, 247.5],
  ["M9", 112.5, 282.5], ["M9", 112.5, 287.5], ["M9", 112.5, 292.5], ["M9", 112.5, 297.5], ["M9", 117.5, 282.5], ["M9", 117.5, 287.5],
  ["M9", 117.5, 292.5], ["M9", 117.5, 297.5], ["M9", 122.5, 282.5], ["M9", 122.5, 287.5], ["M9", 122.5, 292.5], ["M9", 122.5, 297.5],
  ["M9", 127.5, 282.5], ["M9", 127.5, 287.5], ["M9", 127.5, 292.5], ["M9", 127.5, 297.5], ["M9", 112.5, 332.5], ["M9", 112.5, 337.5],
  ["M9", 112.5, 342.5], ["M9", 112.5, 347.5], ["M9", 117.5, 332.5], ["M9", 117.5, 337.5], ["M9", 117.5, 342.5], ["M9", 117.5, 347.5],
  ["M9", 122.5, 332.5], ["M9", 122.5, 337.5], ["M9", 122.5, 342.5], ["M9", 122.5, 347.5], ["M9", 127.5, 332.5], ["M9", 127.5, 337.5],
  ["M9", 127.5, 342.5], ["M9", 127.5, 347.5], ["M9", 112.5, 382.5], ["M9", 112.5, 387.5], ["M9", 112.5, 392.5], ["M9", 112.5, 397.5],
  ["M9", 117.5, 382.5], ["M9", 117.5, 387.5], ["M9", 117.5, 392.5], ["M9", 117.5, 397.5], ["M9", 122.5, 382.5], ["M9", 122.5, 387.5],
  ["M9", 122.5, 392.5], ["M9", 122.5, 397.5], ["M9", 127.5, 382.5], ["M9", 127.5, 387.5], ["M9", 127.5, 392.5], ["M9", 127.5, 397.5],
  ["M9", 162.5, 32.5], ["M9", 162.5, 37.5], ["M9", 162.5, 42.5], ["M9", 162.5, 47.5], ["M9", 167.5, 32.5], ["M9", 167.5, 37.5],
  ["M9", 167.5, 42.5], ["M9", 167.5, 47.5], ["M9", 172.5, 32.5], ["M9", 172.5, 37.5], ["M9", 172.5, 42.5], ["M9", 172.5, 47.5],
  ["M9", 177.5, 32.5], ["M9", 177.5, 37.5], ["M9", 177.5, 42.5], ["M9", 177.5, 47.5], ["M9", 162.5, 82.5], ["M9", 162.5, 87.5],
  ["M9", 162.5, 92.5], ["M9", 162.5, 97.5], ["M9", 167.5, 82.5], ["M9", 167.5, 87.5], ["M9", 167.5, 92.5], ["M9", 167.5, 97.5],
  ["M9", 172.5, 82.5], ["M9", 172.5, 87.5], ["M9", 172.5, 92.5], ["M9", 172.5, 97.5], ["M9", 177.5, 82.5], ["M9", 177.5, 87.5],
  ["M9", 177.5, 92.5], ["M9", 177.5, 97.5], ["M9", 162.5, 132.5], ["M9", 162.5, 137.5], ["M9", 162.5, 142.5], ["M9", 162.5, 147.5],
  ["M9", 167.5, 132.5], ["M9", 167.5, 137.5], ["M9", 167.5, 142.5], ["M9", 167.5, 147.5], ["M9", 172.5, 132.5], ["M9", 172.5, 137.5],
  ["M9", 172.5, 142.5], ["M9", 172.5, 147.5], ["M9", 177.5, 132.5], ["M9", 177.5, 137.5], ["M9", 177.5, 142.5], ["M9", 177.5, 147.5],
  ["M9", 162.5, 182.5], ["M9", 162.5, 187.5], ["M9", 162.5, 192.5], ["M9", 162.5, 197.5], ["M9", 167.5, 182.5], ["M9", 167.5, 187.5],
  ["M9", 167.5, 192.5], ["M9", 167.5, 197.5], ["M9", 172.5, 182.5], ["M9", 172.5, 187.5], ["M9", 172.5, 192.5], ["M9", 172.5, 197.5],
  ["M9", 177.5, 182.5], ["M9", 177.5, 187.5], ["M9", 177.5, 192.5], ["M9", 177.5, 197.5], ["M9", 162.5, 232.5], ["M9", 162.5, 237.5],
  ["M9", 162.5, 242.5], ["M9", 162.5, 247.5], ["M9", 167.5, 232.5], ["M9", 167.5, 237.5], ["M9", 167.5, 242.5], ["M9", 167.5, 247.5],
  ["M9", 172.5, 232.5], ["M9", 172.5, 237.5], ["M9", 172.5, 242.5], ["M9", 172.5, 247.5], ["M9", 177.5, 232.5], ["M9", 177.5, 237.5],
  ["M9", 177.5, 242.5], ["M9", 177.5, 247.5], ["M9", 162.5, 282.5], ["M9", 162.5, 287.5], ["M9", 162.5, 292.5], ["M9", 162.5, 297.5],
  ["M9", 167.5, 282.5], ["M9", 167.5, 287.5], ["M9", 167.5, 292.5], ["M9", 167.5, 297.5], ["M9", 172.5, 282.5], ["M9", 172.5, 287.5],
  ["M9", 172.5, 292.5], ["M9", 172.5, 297.5], ["M9", 177.5, 282.5], ["M9", 177.5, 287.5], ["M9", 177.5, 292.5], ["M9", 177.5, 297.5],
  ["M9", 162.5, 332.5], ["M9", 162.5, 337.5], ["M9", 162.5, 342.5], ["M9", 162.5, 347.5], ["M9", 167.5, 332.5], ["M9", 167.5, 337.5],
  ["M9", 167.5, 342.5], ["M9", 167.5, 347.5], ["M9", 172.5, 332.5], ["M9", 172.5, 337.5], ["M9", 172.5, 342.5], ["M9", 172.5, 347.5],
  ["M9", 177.5, 332.5], ["M9", 177.5, 337.5], ["M9", 177.5, 342.5], ["M9", 177.5, 347.5], ["M9", 162.5, 382.5], ["M9", 162.5, 387.5],
  ["M9", 162.5, 392.5], ["M9", 162.5, 397.5], ["M9", 167.5, 382.5], ["M9", 167.5, 387.5], ["M9", 167.5, 392.5], ["M9", 167.5, 397.5],
  ["M9", 172.5, 382.5], ["M9", 172.5, 387.5], ["M9", 172.5, 392.5], ["M9", 172.5, 397.5], ["M9", 177.5, 382.5], ["M9", 177.5, 387.5],
  ["M9", 177.5, 392.5], ["M9", 177.5, 397.5], ["M9", 212.5, 32.5], ["M9", 212.5, 37.5], ["M9", 212.5, 42.5], ["M9", 212.5, 47.5],
  ["M9", 217.5, 32.5], ["M9", 217.5, 37.5], ["M9", 217.5, 42.5], ["M9", 217.5, 47.5], ["M9", 222.5, 32.5], ["M9", 222.5, 37.5],
  ["M9", 222.5, 42.5], ["M9", 222.5, 47.5], ["M9", 227.5, 32.5], ["M9", 227.5, 37.5], ["M9", 227.5, 42.5], ["M9", 227.5, 47.5],
  ["M9", 212.5, 82.5], ["M9", 212.5, 87.5], ["M9", 212.5, 92.5], ["M9", 212.5, 97.5], ["M9", 217.5, 82.5], ["M9", 217.5, 87.5],
  ["M9", 217.5, 92.5], ["M9", 217.5, 97.5], ["M9", 222.5, 82.5], ["M9", 222.5, 87.5], ["M9", 222.5, 92.5], ["M9", 222.5, 97.5],
  ["M9", 227.5, 82.5], ["M9", 227.5, 87.5], ["M9", 227.5, 92.5], ["M9", 227.5, 97.5], ["M9", 212.5, 132.5], ["M9", 212.5, 137.5],
  ["M9", 212.5, 142.5], ["M9", 212.5, 147.5], ["M9", 217.5, 132.5], ["M9", 217.5, 137.5], ["M9", 217.5, 142.5], ["M9", 217.5, 147.5],
  ["M9", 222.5, 132.5], ["M9", 222.5, 137.5], ["M9", 222.5, 142.5], ["M9", 222.5, 147.5], ["M9", 227.5, 132.5], ["M9", 227.5, 137.5],
  ["M9", 227.5, 142.5], ["M9", 227.5, 147.5], ["M9", 212.5, 182.5], ["M9", 212.5, 187.5], ["M9", 212.5, 192.5], ["M9", 212.5, 197.5],
  ["M9", 217.5, 182.5], ["M9", 217.5, 187.5], ["M9", 217.5, 192.5], ["M9", 217.5, 197.5], ["M9", 222.5, 182.5], ["M9", 222.5, 187.5],
  ["M9", 222.5, 192.5], ["M9", 222.5, 197.5], ["M9", 227.5, 182.5], ["M9", 227.5, 187.5], ["M9", 227.5, 192.5], ["M9", 227.5, 197.5],
  ["M9", 212.5, 232.5], ["M9", 212.5, 237.5], ["M9", 212.5, 242.5], ["M9", 212.5, 247.5], ["M9", 217.5, 232.5], ["M9", 217.5, 237.5],
  ["M9", 217.5, 242.5], ["M9", 217.5, 247.5], ["M9", 222.5, 232.5], ["M9", 222.5, 237.5], ["M9", 222.5, 242.5], ["M9", 222.5, 247.5],
  ["M9", 227.5, 232.5], ["M9", 227.5, 237.5], ["M9", 227.5, 242.5], ["M9", 227.5, 247.5], ["M9", 212.5, 282.5], ["M9", 212.5, 287.5],
  ["M9", 212.5, 292.5], ["M9", 212.5, 297.5], ["M9", 217.5, 282.5], ["M9", 217.5, 287.5], ["M9", 217.5, 292.5], ["M9", 217.5, 297.5],
  ["M9", 222.5, 282.5], ["M9", 222.5, 287.5], ["M9", 222.5, 292.5], ["M9", 222.5, 297.5], ["M9", 227.5, 282.5], ["M9", 227.5, 287.5],
  ["M9", 227.5, 292.5], ["M9", 227.5, 297.5], ["M9", 212.5, 332.5], ["M9", 212.5, 337.5], ["M9", 212.5, 342.5], ["M9", 212.5, 347.5],
  ["M9", 217.5, 332.5], ["M9", 217.5, 337.5], ["M9", 217.5, 342.5], ["M9", 217.5, 347.5], ["M9", 222.5, 332.5], ["M9", 222.5, 337.5],
  ["M9", 222.5, 342.5], ["M9", 222.5, 347.5], ["M9", 227.5, 332.5], ["M9", 227.5, 337.5], ["M9", 227.5, 342.5], ["M9", 227.5, 347.5],
  ["M9", 212.5, 382.5], ["M9", 212.5, 387.5], ["M9", 212.5, 392.5], ["M9", 212.5, 397.5], ["M9", 217.5, 382.5], ["M9", 217.5, 387.5],
  ["M9", 217.5, 392.5], ["M9", 217.5, 397.5], ["M9", 222.5, 382.5], ["M9", 222.5, 387.5], ["M9", 222.5, 392.5], ["M9", 222.5, 397.5],
  ["M9", 227.5, 382.5], ["M9", 227.5, 387.5], ["M9", 227.5, 392.5], ["M9", 227.5, 397.5], ["M9", 262.5, 32.5], ["M9", 262.5, 37.5],
  ["M9", 262.5, 42.5], ["M9", 262.5, 47.5], ["M9", 267.5, 32.5], ["M9", 267.5, 37.5], ["M9", 267.5, 42.5], ["M9", 267.5, 47.5],
  ["M9", 272.5, 32.5], ["M9", 272.5, 37.5], ["M9", 272.5, 42.5], ["M9", 272.5, 47.5], ["M9", 277.5, 32.5], ["M9", 277.5, 37.5],
  ["M9", 277.5, 42.5], ["M9", 277.5, 47.5], ["M9", 262.5, 82.5], ["M9", 262.5, 87.5], ["M9", 262.5, 92.5], ["M9", 262.5, 97.5],
  ["M9", 267.5, 82.5], ["M9", 267.5, 87.5], ["M9", 267.5, 92.5], ["M9", 267.5, 97.5], ["M9", 272.5, 82.5], ["M9", 272.5, 87.5],
  ["M9", 272.5, 92.5], ["M9", 272.5, 97.5], ["M9", 277.5, 82.5], ["M9", 277.5, 87.5], ["M9", 277.5, 92.5], ["M9", 277.5, 97.5],
  ["M9", 262.5, 132.5], ["M9", 262.5, 137.5], ["M9", 262.5, 142.5], ["M9", 262.5, 147.5], ["M9", 267.5, 132.5], ["M9", 267.5, 137.5],
  ["M9", 267.5, 142.5], ["M9", 267.5, 147.5], ["M9", 272.5, 132.5], ["M9", 272.5, 137.5], ["M9", 272.5, 142.5], ["M9", 272.5, 147.5],
  ["M9", 277.5, 132.5], ["M9", 277.5, 137.5], ["M9", 277.5, 142.5], ["M9", 277.5, 147.5], ["M9", 262.5, 182.5], ["M9", 262.5, 187.5],
  ["M9", 262.5, 192.5], ["M9", 262.5, 197.5], ["M9", 267.5, 182.5], ["M9", 267.5, 187.5], ["M9", 267.5, 192.5], ["M9", 267.5, 197.5],
  ["M9", 272.5, 182.5], ["M9", 272.5, 187.5], ["M9", 272.5, 192.5], ["M9", 272.5, 197.5], ["M9", 277.5, 182.5], ["M9", 277.5, 187.5],
  ["M9", 277.5, 192.5], ["M9", 277.5, 197.5], ["M9", 262.5, 232.5], ["M9", 262.5, 237.5], ["M9", 262.5, 242.5], ["M9", 262.5, 247.5],
  ["M9", 267.5, 232.5], ["M9", 267.5, 237.5], ["M9", 267.5, 242.5], ["M9", 267.5, 247.5], ["M9", 272.5, 232.5], ["M9", 272.5, 237.5],
  ["M9", 272.5, 242.5], ["M9", 272.5, 247.5], ["M9", 277.5, 232.5], ["M9", 277.5, 237.5], ["M9", 277.5, 242.5], ["M9", 277.5, 247.5],
  ["M9", 262.5, 282.5], ["M9", 262.5, 287.5], ["M9", 262.5, 292.5], ["M9", 262.5, 297.5], ["M9", 267.5, 282.5], ["M9", 267.5, 287.5],
  ["M9", 267.5, 292.5], ["M9", 267.5, 297.5], ["M9", 272.5, 282.5], ["M9", 272.5, 287.5], ["M9", 272.5, 292.5], ["M9", 272.5, 297.5],
  ["M9", 277.5, 282.5], ["M9", 277.5, 287.5], ["M9", 277.5, 292.5], ["M9", 277.5, 297.5], ["M9", 262.5, 332.5], ["M9", 262.5, 337.5],
  ["M9", 262.5, 342.5], ["M9", 262.5, 347.5], ["M9", 267.5, 332.5], ["M9", 267.5, 337.5], ["M9", 267.5, 342.5], ["M9", 267.5, 347.5],
  ["M9", 272.5, 332.5], ["M9", 272.5, 337.5], ["M9", 272.5, 342.5], ["M9", 272.5, 347.5], ["M9", 277.5, 332.5], ["M9", 277.5, 337.5],
  ["M9", 277.5, 342.5], ["M9", 277.5, 347.5], ["M9", 262.5, 382.5], ["M9", 262.5, 387.5], ["M9", 262.5, 392.5], ["M9", 262.5, 397.5],
  ["M9", 267.5, 382.5], ["M9", 267.5, 387.5], ["M9", 267.5, 392.5], ["M9", 267.5, 397.5], ["M9", 272.5, 382.5], ["M9", 272.5, 387.5],
  ["M9", 272.5, 392.5], ["M9", 272.5, 397.5], ["M9", 277.5, 382.5], ["M9", 277.5, 387.5], ["M9", 277.5, 392.5], ["M9", 277.5, 397.5],
]
sources.VSS = [
  ["M9", 30, 10], ["M9", 30, 15], ["M9", 30, 20], ["M9", 30, 25], ["M9", 35, 10], ["M9", 35, 15],
  ["M9", 35, 20], ["M9", 35, 25], ["M9", 40, 10], ["M9", 40, 15], ["M9", 40, 20], ["M9", 40, 25],
  ["M9", 45, 10], ["M9", 45, 15], ["M9", 45, 20], ["M9", 45, 25], ["M9", 30, 60], ["M9", 30, 65],
  ["M9", 30, 70], ["M9", 30, 75], ["M9", 35, 60], ["M9", 35, 65], ["M9", 35, 70], ["M9", 35, 75],
  ["M9", 40, 60], ["M9", 40, 65], ["M9", 40, 70], ["M9", 40, 75], ["M9", 45, 60], ["M9", 45, 65],
  ["M9", 45, 70], ["M9", 45, 75], ["M9", 30, 110], ["M9", 30, 115], ["M9", 30, 120], ["M9", 30, 125],
  ["M9", 35, 110], ["M9", 35, 115], ["M9", 35, 120], ["M9", 35, 125], ["M9", 40, 110], ["M9", 40, 115],
  ["M9", 40, 120], ["M9", 40, 125], ["M9", 45, 110], ["M9", 45, 115], ["M9", 45, 120], ["M9", 45, 125],
  ["M9", 30, 160], ["M9", 30, 165], ["M9", 30, 170], ["M9", 30, 175], ["M9", 35, 160], ["M9", 35, 165],
  ["M9", 35, 170], ["M9", 35, 175], ["M9", 40, 160], ["M9", 40, 165], ["M9", 40, 170], ["M9", 40, 175],
  ["M9", 45, 160], ["M9", 45, 165], ["M9", 45, 170], ["M9", 45, 175], ["M9", 30, 210], ["M9", 30, 215],
  ["M9", 30, 220], ["M9", 30, 225], ["M9", 35, 210], ["M9", 35, 215], ["M9", 35, 220], ["M9", 35, 225],
  ["M9", 40, 210], ["M9", 40, 215], ["M9", 40, 220], ["M9", 40, 225], ["M9", 45, 210], ["M9", 45, 215],
  ["M9", 45, 220], ["M9", 45, 225], ["M9", 30, 260], ["M9", 30, 265], ["M9", 30, 270], ["M9", 30, 275],
  ["M9", 35, 260], ["M9", 35, 265], ["M9", 35, 270], ["M9", 35, 275], ["M9", 40, 260], ["M9", 40, 265],
  ["M9", 40, 270], ["M9", 40, 275], ["M9", 45, 260], ["M9", 45, 265], ["M9", 45, 270], ["M9", 45, 275],
  ["M9", 30, 310], ["M9", 30, 315], ["M9", 30, 320], ["M9", 30, 325], ["M9", 35, 310], ["M9", 35, 315],
  ["M9", 35, 320], ["M9", 35, 325], ["M9", 40, 310], ["M9", 40, 315], ["M9", 40, 320], ["M9", 40, 325],
  ["M9", 45, 310], ["M9", 45, 315], ["M9", 45, 320], ["M9", 45, 325], ["M9", 30, 360], ["M9", 30, 365],
  ["M9", 30, 370], ["M9", 30, 375], ["M9", 35, 360], ["M9", 35, 365], ["M9", 35, 370], ["M9", 35, 375],
  ["M9", 40, 360], ["M9", 40, 365], ["M9", 40, 370], ["M9", 40, 375], ["M9", 45, 360], ["M9", 45, 365],
  ["M9", 45, 370], ["M9", 45, 375], ["M9", 30, 410], ["M9", 30, 415], ["M9", 30, 420], ["M9", 30, 425],
  ["M9", 35, 410], ["M9", 35, 415], ["M9", 35, 420], ["M9", 35, 425], ["M9", 40, 410], ["M9", 40, 415],
  ["M9", 40, 420], ["M9", 40, 425], ["M9", 45, 410], ["M9", 45, 415], ["M9", 45, 420], ["M9", 45, 425],
  ["M9", 80, 10], ["M9", 80, 15], ["M9", 80, 20], ["M9", 80, 25], ["M9", 85, 10], ["M9", 85, 15],
  ["M9", 85, 20], ["M9", 85, 25], ["M9", 90, 10], ["M9", 90, 15], ["M9", 90, 20], ["M9", 90, 25],
  ["M9", 95, 10], ["M9", 95, 15], ["M9", 95, 20], ["M9", 95, 25], ["M9", 80, 60], ["M9", 80, 65],
  ["M9", 80, 70], ["M9", 80, 75], ["M9", 85, 60], ["M9", 85, 65], ["M9", 85, 70], ["M9", 85, 75],
  ["M9", 90, 60], ["M9", 90, 65], ["M9", 90, 70], ["M9", 90, 75], ["M9", 95, 60], ["M9", 95, 65],
  ["M9", 95, 70], ["M9", 95, 75], ["M9", 80, 110], ["M9", 80, 115], ["M9", 80, 120], ["M9", 80, 125],
  ["M9", 85, 110], ["M9", 85, 115], ["M9", 85, 120], ["M9", 85, 125], ["M9", 90, 110], ["M9", 90, 115],
  ["M9", 90, 120], ["M9", 90, 125], ["M9", 95, 110], ["M9", 95, 115], ["M9", 95, 120], ["M9", 95, 125],
  ["M9", 80, 160], ["M9", 80, 165], ["M9", 80, 170], ["M9", 80, 175], ["M9", 85, 160], ["M9", 85, 165],
  ["M9", 85, 170], ["M9", 85, 175], ["M9", 90, 160], ["M9", 90, 165], ["M9", 90, 170], ["M9", 90, 175],
  ["M9", 95, 160], ["M9", 95, 165], ["M9", 95, 170], ["M9", 95, 175], ["M9", 80, 210], ["M9", 80, 215],
  ["M9", 80, 220], ["M9", 80, 225], ["M9", 85, 210], ["M9", 85, 215], ["M9", 85, 220], ["M9", 85, 225],
  ["M9", 90, 210], ["M9", 90, 215], ["M9", 90, 220], ["M9", 90, 225], ["M9", 95, 210], ["M9", 95, 215],
  ["M9", 95, 220], ["M9", 95, 225], ["M9", 80, 260], ["M9", 80, 265], ["M9", 80, 270], ["M9", 80, 275],
  ["M9", 85, 260], ["M9", 85, 265], ["M9", 85, 270], ["M9", 85, 275], ["M9", 90, 260], ["M9", 90, 265],
  ["M9", 90, 270], ["M9", 90, 275], ["M9", 95, 260], ["M9", 95, 265], ["M9", 95, 270], ["M9", 95, 275],
  ["M9", 80, 310], ["M9", 80, 315], ["M9", 80, 320], ["M9", 80, 325], ["M9", 85, 310], ["M9", 85, 315],
  ["M9", 85, 320], ["M9", 85, 325], ["M9", 90, 310], ["M9", 90, 315], ["M9", 90, 320], ["M9", 90, 325],
  ["M9", 95, 310], ["M9", 95, 315], ["M9", 95, 320], ["M9", 95, 325], ["M9", 80, 360], ["M9", 80, 365],
  ["M9", 80, 370], ["M9", 80, 375], ["M9", 85, 360], ["M9", 85, 365], ["M9", 85, 370], ["M9", 85, 375],
  ["M9", 90, 360], ["M9", 90, 365], ["M9", 90, 370], ["M9", 90, 375], ["M9", 95, 360], ["M9", 95, 365],
  ["M9", 95, 370], ["M9", 95, 375], ["M9", 80, 410], ["M9", 80, 415], ["M9", 80, 420], ["M9", 80, 425],
  ["M9", 85, 410], ["M9", 85, 415], ["M9", 85, 420], ["M9", 85, 425], ["M9", 90, 410], ["M9", 90, 415],
  ["M9", 90, 420], ["M9", 90, 425], ["M9", 95, 410], ["M9", 95, 415], ["M9", 95, 420], ["M9", 95, 425],
  ["M9", 130, 10], ["M9", 130, 15], ["M9", 130, 20], ["M9", 130, 25], ["M9", 135, 10], ["M9", 135, 15],
  ["M9", 135, 20], ["M9", 135, 25], ["M9", 140, 10], ["M9", 140, 15], ["M9", 140, 20], ["M9", 140, 25],
  ["M9", 145, 10], ["M9", 145, 15], ["M9", 145, 20], ["M9", 145, 25], ["M9", 130, 60], ["M9", 130, 65],
  ["M9", 130, 70], ["M9", 130, 75], ["M9", 135, 60], ["M9", 135, 65], ["M9", 135, 70], ["M9", 135, 75],
  ["M9", 140, 60], ["M9", 140, 65], ["M9", 140, 70], ["M9", 140, 75], ["M9", 145, 60], ["M9", 145, 65],
  ["M9", 145, 70], ["M9", 145, 75], ["M9", 130, 110], ["M9", 130, 115], ["M9", 130, 120], ["M9", 130, 125],
  ["M9", 135, 110], ["M9", 135, 115], ["M9", 135, 120], ["M9", 135, 125], ["M9", 140, 110], ["M9", 140, 115],
  ["M9", 140, 120], ["M9", 140, 125], ["M9", 145, 110], ["M9", 145, 115], ["M9", 145, 120], ["M9", 145, 125],
  ["M9", 130, 160], ["M9", 130, 165], ["M9", 130, 170], ["M9", 130, 175], ["M9", 135, 160], ["M9", 135, 165],
  ["M9", 135, 170], ["M9", 135, 175], ["M9", 140, 160], ["M9", 140, 165], ["M9", 140, 170], ["M9", 140, 175],
  ["M9", 145, 160], ["M9", 145, 165], ["M9", 145, 170], ["M9", 145, 175], ["M9", 130, 210], ["M9", 130, 215],
  ["M9", 130, 220], ["M9", 130, 225], ["M9", 135, 210], ["M9", 135, 215], ["M9", 135, 220], ["M9", 135, 225],
  ["M9", 140, 210], ["M9", 140, 215], ["M9", 140, 220], ["M9", 140, 225], ["M9", 145, 210], ["M9", 145, 215],
  ["M9", 145, 220], ["M9", 145, 225], ["M9", 130, 260], ["M9", 130, 265], ["M9", 130, 270], ["M9", 130, 275],
  ["M9", 135, 260], ["M9", 135, 265], ["M9", 135, 270], ["M9", 135, 275], ["M9", 140, 260], ["M9", 140, 265],
  ["M9", 140, 270], ["M9", 140, 275], ["M9", 145, 260], ["M9", 145, 265], ["M9", 145, 270], ["M9", 145, 275],
  ["M9", 130, 310], ["M9", 130, 315], ["M9", 130, 320], ["M9", 130, 325], ["M9", 135, 310], ["M9", 135, 315],
  ["M9", 135, 320], ["M9", 135, 325], ["M9", 140, 310], ["M9", 140, 315], ["M9", 140, 320], ["M9", 140, 325],
  ["M9", 145, 310], ["M9", 145, 315], ["M9", 145, 320], ["M9", 145, 325], ["M9", 130, 360], ["M9", 130, 365],
  ["M9", 130, 370], ["M9", 130, 375], ["M9", 135, 360], ["M9", 135, 365], ["M9", 135, 370], ["M9", 135, 375],
  ["M9", 140, 360], ["M9", 140, 365], ["M9", 140, 370], ["M9", 140, 375], ["M9", 145, 360], ["M9", 145, 365],
  ["M9", 145, 370], ["M9", 145, 375], ["M9", 130, 410], ["M9", 130, 415], ["M9", 130, 420], ["M9", 130, 425],
  ["M9", 135, 410], ["M9", 135, 415], ["M9", 135, 420], ["M9", 135, 425], ["M9", 140, 410], ["M9", 140, 415],
  ["M9", 140, 420], ["M9", 140, 425], ["M9", 145, 410], ["M9", 145, 415], ["M9", 145, 420], ["M9", 145, 425],
  ["M9", 180, 10], ["M9", 180, 15], ["M9", 180, 20], ["M9", 180, 25], ["M9", 185, 10], ["M9", 185, 15],
  ["M9", 185, 20], ["M9", 185, 25], ["M9", 190, 10], ["M9", 190, 15], ["M9", 190, 20], ["M9", 190, 25],
  ["M9", 195, 10], ["M9", 195, 15], ["M9", 195, 20], ["M9", 195, 25], ["M9", 180, 60], ["M9", 180, 65],
  ["M9", 180, 70], ["M9", 180, 75], ["M9", 185, 60], ["M9", 185, 65], ["M9", 185, 70], ["M9", 185, 75],
  ["M9", 190, 60], ["M9", 190, 65], ["M9", 190, 70], ["M9", 190, 75], ["M9", 195, 60], ["M9", 195, 65],
  ["M9", 195, 70], ["M9", 195, 75], ["M9", 180, 110], ["M9", 180, 115], ["M9", 180, 120], ["M9", 180, 125],
  ["M9", 185, 110], ["M9", 185, 115], ["M9", 185, 120], ["M9", 185, 125], ["M9", 190, 110], ["M9", 190, 115],
  ["M9", 190, 120], ["M9", 190, 125], ["M9", 195, 110], ["M9", 195, 115], ["M9", 195, 120], ["M9", 195, 125],
  ["M9", 180, 160], ["M9", 180, 165], ["M9", 180, 170], ["M9", 180, 175], ["M9", 185, 160], ["M9", 185, 165],
  ["M9", 185, 170], ["M9", 185, 175], ["M9", 190, 160], ["M9", 190, 165], ["M9", 190, 170], ["M9", 190, 175],
  ["M9", 195, 160], ["M9", 195, 165], ["M9", 195, 170], ["M9", 195, 175], ["M9", 180, 210], ["M9", 180, 215],
  ["M9", 180, 220], ["M9", 180, 225], ["M9", 185, 210], ["M9", 185, 215], ["M9", 185, 220], ["M9", 185, 225],
  ["M9", 190, 210], ["M9", 190, 215], ["M9", 190, 220], ["M9", 190, 225], ["M9", 195, 210], ["M9", 195, 215],
  ["M9", 195, 220], ["M9", 195, 225], ["M9", 180, 260], ["M9", 180, 265], ["M9", 180, 270], ["M9", 180, 275],
  ["M9", 185, 260], ["M9", 185, 265], ["M9", 185, 270], ["M9", 185, 275], ["M9", 190, 260], ["M9", 190, 265],
  ["M9", 190, 270], ["M9", 190, 275], ["M9", 195, 260], ["M9", 195, 265], ["M9", 195, 270], ["M9", 195, 275],
  ["M9", 180, 310], ["M9", 180, 315], ["M9", 180, 320], ["M9", 180, 325], ["M9", 185, 310], ["M9", 185, 315],
  ["M9", 185, 320], ["M9", 185, 325], ["M9", 190, 310], ["M9", 190, 315], ["M9", 190, 320], ["M9", 190, 325],
  ["M9", 195, 310], ["M9", 195, 315], ["M9", 195, 320], ["M9", 195, 325], ["M9", 180, 360], ["M9", 180, 365],
  ["M9", 180, 370], ["M9", 180, 375], ["M9", 185, 360], ["M9", 185, 365], ["M9", 185, 370], ["M9", 185, 375],
  ["M9", 190, 360], ["M9", 190, 365], ["M9", 190, 370], ["M9", 190, 375], ["M9", 195, 360], ["M9", 195, 365],
  ["M9", 195, 370], ["M9", 195, 375], ["M9", 180, 410], ["M9", 180, 415], ["M9", 180, 420], ["M9", 180, 425],
  ["M9", 185, 410], ["M9", 185, 415], ["M9", 185, 420], ["M9", 185, 425], ["M9", 190, 410], ["M9", 190, 415],
  ["M9", 190, 420], ["M9", 190, 425], ["M9", 195, 410], ["M9", 195, 415], ["M9", 195, 420], ["M9", 195, 425],
  ["M9", 230, 10], ["M9", 230, 15], ["M9", 230, 20], ["M9", 230, 25], ["M9", 235, 10], ["M9", 235, 15],
  ["M9", 235, 20], ["M9", 235, 25], ["M9", 240, 10], ["M9", 240, 15], ["M9", 240, 20], ["M9", 240, 25],
  ["M9", 245, 10], ["M9", 245, 15], ["M9", 245, 20], ["M9", 245, 25], ["M9", 230, 60], ["M9", 230, 65],
  ["M9", 230, 70], ["M9", 230, 75], ["M9", 235, 60], ["M9", 235, 65], ["M9", 235, 70], ["M9", 235, 75],
  ["M9", 240, 60], ["M9", 240, 65], ["M9", 240, 70], ["M9", 240, 75], ["M9", 245, 60], ["M9", 245, 65],
  ["M9", 245, 70], ["M9", 245, 75], ["M9", 230, 110], ["M9", 230, 115], ["M9", 230, 120], ["M9", 230, 125],
  ["M9", 235, 110], ["M9", 235, 115], ["M9", 235, 120], ["M9", 235, 125], ["M9", 240, 110], ["M9", 240, 115],
  ["M9", 240, 120], ["M9", 240, 125], ["M9", 245, 110], ["M9", 245, 115], ["M9", 245, 120], ["M9", 245, 125],
  ["M9", 230, 160], ["M9", 230, 165], ["M9", 230, 170], ["M9", 230, 175], ["M9", 235, 160], ["M9", 235, 165],
  ["M9", 235, 170], ["M9", 235, 175], ["M9", 240, 160], ["M9", 240, 165], ["M9", 240, 170], ["M9", 240, 175],
  ["M9", 245, 160], ["M9", 245, 165], ["M9", 245, 170], ["M9", 245, 175], ["M9", 230, 210], ["M9", 230, 215],
  ["M9", 230, 220], ["M9", 230, 225], ["M9", 235, 210], ["M9", 235, 215], ["M9", 235, 220], ["M9", 235, 225],
  ["M9", 240, 210], ["M9", 240, 215], ["M9", 240, 220], ["M9", 240, 225], ["M9", 245, 210], ["M9", 245, 215],
  ["M9", 245, 220], ["M9", 245, 225], ["M9", 230, 260], ["M9", 230, 265], ["M9", 230, 270], ["M9", 230, 275],
  ["M9", 235, 260], ["M9", 235, 265], ["M9", 235, 270], ["M9", 235, 275], ["M9", 240, 260], ["M9", 240, 265],
  ["M9", 240, 270], ["M9", 240, 275], ["M9", 245, 260], ["M9", 245, 265], ["M9", 245, 270], ["M9", 245, 275],
  ["M9", 230, 310], ["M9", 230, 315], ["M9", 230, 320], ["M9", 230, 325], ["M9", 235, 310], ["M9", 235, 315],
  ["M9", 235, 320], ["M9", 235, 325], ["M9", 240, 310], ["M9", 240, 315], ["M9", 240, 320], ["M9", 240, 325],
  ["M9", 245, 310], ["M9", 245, 315], ["M9", 245, 320], ["M9", 245, 325], ["M9", 230, 360], ["M9", 230, 365],
  ["M9", 230, 370], ["M9", 230, 375], ["M9", 235, 360], ["M9", 235, 365], ["M9", 235, 370], ["M9", 235, 375],
  ["M9", 240, 360], ["M9", 240, 365], ["M9", 240, 370], ["M9", 240, 375], ["M9", 245, 360], ["M9", 245, 365],
  ["M9", 245, 370], ["M9", 245, 375], ["M9", 230, 410], ["M9", 230, 415], ["M9", 230, 420], ["M9", 230, 425],
  ["M9", 235, 410], ["M9", 235, 415], ["M9", 235, 420], ["M9", 235, 425], ["M9", 240, 410], ["M9", 240, 415],
  ["M9", 240, 420], ["M9", 240, 425], ["M9", 245, 410], ["M9", 245, 415], ["M9", 245, 420], ["M9", 245, 425],
  ["M9", 280, 10], ["M9", 280, 15], ["M9", 280, 20], ["M9", 280, 25], ["M9", 285, 10], ["M9", 285, 15],
  ["M9", 285, 20], ["M9", 285, 25], ["M9", 290, 10], ["M9", 290, 15], ["M9", 290, 20], ["M9", 290, 25],
  ["M9", 295, 10], ["M9", 295, 15], ["M9", 295, 20], ["M9", 295, 25], ["M9", 280, 60], ["M9", 280, 65],
  ["M9", 280, 70], ["M9", 280, 75], ["M9", 285, 60], ["M9", 285, 65], ["M9", 285, 70], ["M9", 285, 75],
  ["M9", 290, 60], ["M9", 290, 65], ["M9", 290, 70], ["M9", 290, 75], ["M9", 295, 60], ["M9", 295, 65],
  ["M9", 295, 70], ["M9", 295, 75], ["M9", 280, 110], ["M9", 280, 115], ["M9", 280, 120], ["M9", 280, 125],
  ["M9", 285, 110], ["M9", 285, 115], ["M9", 285, 120], ["M9", 285, 125], ["M9", 290, 110], ["M9", 290, 115],
  ["M9", 290, 120], ["M9", 290, 125], ["M9", 295, 110], ["M9", 295, 115], ["M9", 295, 120], ["M9", 295, 125],
  ["M9", 280, 160], ["M9", 280, 165], ["M9", 280, 170], ["M9", 280, 175], ["M9", 285, 160], ["M9", 285, 165],
  ["M9", 285, 170], ["M9", 285, 175], ["M9", 290, 160], ["M9", 290, 165], ["M9", 290, 170], ["M9", 290, 175],
  ["M9", 295, 160], ["M9", 295, 165], ["M9", 295, 170], ["M9", 295, 175], ["M9", 280, 210], ["M9", 280, 215],
  ["M9", 280, 220], ["M9", 280, 225], ["M9", 285, 210], ["M9", 285, 215], ["M9", 285, 220], ["M9", 285, 225],
  ["M9", 290, 210], ["M9", 290, 215], ["M9", 290, 220], ["M9", 290, 225], ["M9", 295, 210], ["M9", 295, 215],
  ["M9", 295, 220], ["M9", 295, 225], ["M9", 280, 260], ["M9", 280, 265], ["M9", 280, 270], ["M9", 280, 275],
  ["M9", 285, 260], ["M9", 285, 265], ["M9", 285, 270], ["M9", 285, 275], ["M9", 290, 260], ["M9", 290, 265],
  ["M9", 290, 270], ["M9", 290, 275], ["M9", 295, 260], ["M9", 295, 265], ["M9", 295, 270], ["M9", 295, 275],
  ["M9", 280, 310], ["M9", 280, 315], ["M9", 280, 320], ["M9", 280, 325], ["M9", 285, 310], ["M9", 285, 315],
  ["M9", 285, 320], ["M9", 285, 325], ["M9", 290, 310], ["M9", 290, 315], ["M9", 290, 320], ["M9", 290, 325],
  ["M9", 295, 310], ["M9", 295, 315], ["M9", 295, 320], ["M9", 295, 325], ["M9", 280, 360], ["M9", 280, 365],
  ["M9", 280, 370], ["M9", 280, 375], ["M9", 285, 360], ["M9", 285, 365], ["M9", 285, 370], ["M9", 285, 375],
  ["M9", 290, 360], ["M9", 290, 365], ["M9", 290, 370], ["M9", 290, 375], ["M9", 295, 360], ["M9", 295, 365],
  ["M9", 295, 370], ["M9", 295, 375], ["M9", 280, 410], ["M9", 280, 415], ["M9", 280, 420], ["M9", 280, 425],
  ["M9", 285, 410], ["M9", 285, 415], ["M9", 285, 420], ["M9", 285, 425], ["M9", 290, 410], ["M9", 290, 415],
  ["M9", 290, 420], ["M9", 290, 425], ["M9", 295, 410], ["M9", 295, 415], ["M9", 295, 420], ["M9", 295, 425],
]
# end of bump sources

# A read and a write of one SRAM entry in one cycle must fail the bench through the SRAM model.
[[fault]]
patch = "tests/faults/sram_collision.patch"
fails = "bench"
