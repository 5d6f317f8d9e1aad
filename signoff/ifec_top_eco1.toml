include = "signoff/ifec_top_eco1.limits.toml"
# the patched RTL and bench of ECO 1, applied to a copy of the tree by make eco1-tree
design = "build/eco1/tree/ifec_top_eco1.json"
patience = 4

[files]
# the patched RTL synthesized with the settings of release 1.0
synth = "build/eco1/synth/ifec_top.v"
def = "build/top/pnr/results/asap7/ifec_top/eco1/6_final.def"
gds = "build/top/pnr/results/asap7/ifec_top/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top_shift.sdc"]

# The register files are placed upright from the kit's own views.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/tree/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/tree/sim/fakeregfile_128x64.sv"]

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

# ECO 1 is a functional ECO on release 1.0's routed top. Ports, pins and their
# order, the outline and the place of every 1.0 cell stay as they are. Filler is
# taken out under the ECO's cells and placed again after routing; the check
# leaves filler out of its comparison and fails an except entry that matches no
# change, so none is listed.
[frozen]
start = "build/top/pnr/results/asap7/ifec_top/routed/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the routed top of release 1.0, whose layout integration holds: its cells keep their places and its ports and pins their shapes and order"

# Bounds on the frozen check's figures, from the estimate in the specification's
# section on the ECO stage.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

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

# The committed LEF and Liberty in views/eco1/ are those of the last release build: make
# eco1-views-commit copies them from make eco1-views, and they must equal the ones just built.
[[rebuilt]]
committed = "views/eco1/ifec_top.lef"
built = "build/top/pnr/results/asap7/ifec_top/eco1/views/ifec_top.lef"

[[rebuilt]]
committed = "views/eco1/ifec_top_*.lib"
built = "build/top/pnr/results/asap7/ifec_top/eco1/views/ifec_top_*.lib"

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

# One row of bumps a band at its lane's mid-height, 56 a rail: a site every 45 um from the lane's
# centre, with a VDD bump 11.25 um west and a VSS bump 11.25 um east of it, mirrored about the middle
# of the stack. Each 16 um pad feeds its rail at every crossing of the M9 and M8 straps under it,
# four by three points.
[power]
# bump sources, written by scripts/bump_sources.py from the lanes' placement; do not edit
sources.VDD = [
  ["M9", 1.23, 21], ["M9", 1.23, 26.376], ["M9", 1.23, 31.752], ["M9", 6.23, 21], ["M9", 6.23, 26.376], ["M9", 6.23, 31.752],
  ["M9", 11.23, 21], ["M9", 11.23, 26.376], ["M9", 11.23, 31.752], ["M9", 16.23, 21], ["M9", 16.23, 26.376], ["M9", 16.23, 31.752],
  ["M9", 46.23, 21], ["M9", 46.23, 26.376], ["M9", 46.23, 31.752], ["M9", 51.23, 21], ["M9", 51.23, 26.376], ["M9", 51.23, 31.752],
  ["M9", 56.23, 21], ["M9", 56.23, 26.376], ["M9", 56.23, 31.752], ["M9", 61.23, 21], ["M9", 61.23, 26.376], ["M9", 61.23, 31.752],
  ["M9", 91.23, 21], ["M9", 91.23, 26.376], ["M9", 91.23, 31.752], ["M9", 96.23, 21], ["M9", 96.23, 26.376], ["M9", 96.23, 31.752],
  ["M9", 101.23, 21], ["M9", 101.23, 26.376], ["M9", 101.23, 31.752], ["M9", 106.23, 21], ["M9", 106.23, 26.376], ["M9", 106.23, 31.752],
  ["M9", 136.23, 21], ["M9", 136.23, 26.376], ["M9", 136.23, 31.752], ["M9", 141.23, 21], ["M9", 141.23, 26.376], ["M9", 141.23, 31.752],
  ["M9", 146.23, 21], ["M9", 146.23, 26.376], ["M9", 146.23, 31.752], ["M9", 151.23, 21], ["M9", 151.23, 26.376], ["M9", 151.23, 31.752],
  ["M9", 181.23, 21], ["M9", 181.23, 26.376], ["M9", 181.23, 31.752], ["M9", 186.23, 21], ["M9", 186.23, 26.376], ["M9", 186.23, 31.752],
  ["M9", 191.23, 21], ["M9", 191.23, 26.376], ["M9", 191.23, 31.752], ["M9", 196.23, 21], ["M9", 196.23, 26.376], ["M9", 196.23, 31.752],
  ["M9", 226.23, 21], ["M9", 226.23, 26.376], ["M9", 226.23, 31.752], ["M9", 231.23, 21], ["M9", 231.23, 26.376], ["M9", 231.23, 31.752],
  ["M9", 236.23, 21], ["M9", 236.23, 26.376], ["M9", 236.23, 31.752], ["M9", 241.23, 21], ["M9", 241.23, 26.376], ["M9", 241.23, 31.752],
  ["M9", 271.23, 21], ["M9", 271.23, 26.376], ["M9", 271.23, 31.752], ["M9", 276.23, 21], ["M9", 276.23, 26.376], ["M9", 276.23, 31.752],
  ["M9", 281.23, 21], ["M9", 281.23, 26.376], ["M9", 281.23, 31.752], ["M9", 286.23, 21], ["M9", 286.23, 26.376], ["M9", 286.23, 31.752],
  ["M9", 1.23, 74.76], ["M9", 1.23, 80.136], ["M9", 1.23, 85.512], ["M9", 6.23, 74.76], ["M9", 6.23, 80.136], ["M9", 6.23, 85.512],
  ["M9", 11.23, 74.76], ["M9", 11.23, 80.136], ["M9", 11.23, 85.512], ["M9", 16.23, 74.76], ["M9", 16.23, 80.136], ["M9", 16.23, 85.512],
  ["M9", 46.23, 74.76], ["M9", 46.23, 80.136], ["M9", 46.23, 85.512], ["M9", 51.23, 74.76], ["M9", 51.23, 80.136], ["M9", 51.23, 85.512],
  ["M9", 56.23, 74.76], ["M9", 56.23, 80.136], ["M9", 56.23, 85.512], ["M9", 61.23, 74.76], ["M9", 61.23, 80.136], ["M9", 61.23, 85.512],
  ["M9", 91.23, 74.76], ["M9", 91.23, 80.136], ["M9", 91.23, 85.512], ["M9", 96.23, 74.76], ["M9", 96.23, 80.136], ["M9", 96.23, 85.512],
  ["M9", 101.23, 74.76], ["M9", 101.23, 80.136], ["M9", 101.23, 85.512], ["M9", 106.23, 74.76], ["M9", 106.23, 80.136], ["M9", 106.23, 85.512],
  ["M9", 136.23, 74.76], ["M9", 136.23, 80.136], ["M9", 136.23, 85.512], ["M9", 141.23, 74.76], ["M9", 141.23, 80.136], ["M9", 141.23, 85.512],
  ["M9", 146.23, 74.76], ["M9", 146.23, 80.136], ["M9", 146.23, 85.512], ["M9", 151.23, 74.76], ["M9", 151.23, 80.136], ["M9", 151.23, 85.512],
  ["M9", 181.23, 74.76], ["M9", 181.23, 80.136], ["M9", 181.23, 85.512], ["M9", 186.23, 74.76], ["M9", 186.23, 80.136], ["M9", 186.23, 85.512],
  ["M9", 191.23, 74.76], ["M9", 191.23, 80.136], ["M9", 191.23, 85.512], ["M9", 196.23, 74.76], ["M9", 196.23, 80.136], ["M9", 196.23, 85.512],
  ["M9", 226.23, 74.76], ["M9", 226.23, 80.136], ["M9", 226.23, 85.512], ["M9", 231.23, 74.76], ["M9", 231.23, 80.136], ["M9", 231.23, 85.512],
  ["M9", 236.23, 74.76], ["M9", 236.23, 80.136], ["M9", 236.23, 85.512], ["M9", 241.23, 74.76], ["M9", 241.23, 80.136], ["M9", 241.23, 85.512],
  ["M9", 271.23, 74.76], ["M9", 271.23, 80.136], ["M9", 271.23, 85.512], ["M9", 276.23, 74.76], ["M9", 276.23, 80.136], ["M9", 276.23, 85.512],
  ["M9", 281.23, 74.76], ["M9", 281.23, 80.136], ["M9", 281.23, 85.512], ["M9", 286.23, 74.76], ["M9", 286.23, 80.136], ["M9", 286.23, 85.512],
  ["M9", 1.23, 128.52], ["M9", 1.23, 133.896], ["M9", 1.23, 139.272], ["M9", 6.23, 128.52], ["M9", 6.23, 133.896], ["M9", 6.23, 139.272],
  ["M9", 11.23, 128.52], ["M9", 11.23, 133.896], ["M9", 11.23, 139.272], ["M9", 16.23, 128.52], ["M9", 16.23, 133.896], ["M9", 16.23, 139.272],
  ["M9", 46.23, 128.52], ["M9", 46.23, 133.896], ["M9", 46.23, 139.272], ["M9", 51.23, 128.52], ["M9", 51.23, 133.896], ["M9", 51.23, 139.272],
  ["M9", 56.23, 128.52], ["M9", 56.23, 133.896], ["M9", 56.23, 139.272], ["M9", 61.23, 128.52], ["M9", 61.23, 133.896], ["M9", 61.23, 139.272],
  ["M9", 91.23, 128.52], ["M9", 91.23, 133.896], ["M9", 91.23, 139.272], ["M9", 96.23, 128.52], ["M9", 96.23, 133.896], ["M9", 96.23, 139.272],
  ["M9", 101.23, 128.52], ["M9", 101.23, 133.896], ["M9", 101.23, 139.272], ["M9", 106.23, 128.52], ["M9", 106.23, 133.896], ["M9", 106.23, 139.272],
  ["M9", 136.23, 128.52], ["M9", 136.23, 133.896], ["M9", 136.23, 139.272], ["M9", 141.23, 128.52], ["M9", 141.23, 133.896], ["M9", 141.23, 139.272],
  ["M9", 146.23, 128.52], ["M9", 146.23, 133.896], ["M9", 146.23, 139.272], ["M9", 151.23, 128.52], ["M9", 151.23, 133.896], ["M9", 151.23, 139.272],
  ["M9", 181.23, 128.52], ["M9", 181.23, 133.896], ["M9", 181.23, 139.272], ["M9", 186.23, 128.52], ["M9", 186.23, 133.896], ["M9", 186.23, 139.272],
  ["M9", 191.23, 128.52], ["M9", 191.23, 133.896], ["M9", 191.23, 139.272], ["M9", 196.23, 128.52], ["M9", 196.23, 133.896], ["M9", 196.23, 139.272],
  ["M9", 226.23, 128.52], ["M9", 226.23, 133.896], ["M9", 226.23, 139.272], ["M9", 231.23, 128.52], ["M9", 231.23, 133.896], ["M9", 231.23, 139.272],
  ["M9", 236.23, 128.52], ["M9", 236.23, 133.896], ["M9", 236.23, 139.272], ["M9", 241.23, 128.52], ["M9", 241.23, 133.896], ["M9", 241.23, 139.272],
  ["M9", 271.23, 128.52], ["M9", 271.23, 133.896], ["M9", 271.23, 139.272], ["M9", 276.23, 128.52], ["M9", 276.23, 133.896], ["M9", 276.23, 139.272],
  ["M9", 281.23, 128.52], ["M9", 281.23, 133.896], ["M9", 281.23, 139.272], ["M9", 286.23, 128.52], ["M9", 286.23, 133.896], ["M9", 286.23, 139.272],
  ["M9", 1.23, 182.28], ["M9", 1.23, 187.656], ["M9", 1.23, 193.032], ["M9", 6.23, 182.28], ["M9", 6.23, 187.656], ["M9", 6.23, 193.032],
  ["M9", 11.23, 182.28], ["M9", 11.23, 187.656], ["M9", 11.23, 193.032], ["M9", 16.23, 182.28], ["M9", 16.23, 187.656], ["M9", 16.23, 193.032],
  ["M9", 46.23, 182.28], ["M9", 46.23, 187.656], ["M9", 46.23, 193.032], ["M9", 51.23, 182.28], ["M9", 51.23, 187.656], ["M9", 51.23, 193.032],
  ["M9", 56.23, 182.28], ["M9", 56.23, 187.656], ["M9", 56.23, 193.032], ["M9", 61.23, 182.28], ["M9", 61.23, 187.656], ["M9", 61.23, 193.032],
  ["M9", 91.23, 182.28], ["M9", 91.23, 187.656], ["M9", 91.23, 193.032], ["M9", 96.23, 182.28], ["M9", 96.23, 187.656], ["M9", 96.23, 193.032],
  ["M9", 101.23, 182.28], ["M9", 101.23, 187.656], ["M9", 101.23, 193.032], ["M9", 106.23, 182.28], ["M9", 106.23, 187.656], ["M9", 106.23, 193.032],
  ["M9", 136.23, 182.28], ["M9", 136.23, 187.656], ["M9", 136.23, 193.032], ["M9", 141.23, 182.28], ["M9", 141.23, 187.656], ["M9", 141.23, 193.032],
  ["M9", 146.23, 182.28], ["M9", 146.23, 187.656], ["M9", 146.23, 193.032], ["M9", 151.23, 182.28], ["M9", 151.23, 187.656], ["M9", 151.23, 193.032],
  ["M9", 181.23, 182.28], ["M9", 181.23, 187.656], ["M9", 181.23, 193.032], ["M9", 186.23, 182.28], ["M9", 186.23, 187.656], ["M9", 186.23, 193.032],
  ["M9", 191.23, 182.28], ["M9", 191.23, 187.656], ["M9", 191.23, 193.032], ["M9", 196.23, 182.28], ["M9", 196.23, 187.656], ["M9", 196.23, 193.032],
  ["M9", 226.23, 182.28], ["M9", 226.23, 187.656], ["M9", 226.23, 193.032], ["M9", 231.23, 182.28], ["M9", 231.23, 187.656], ["M9", 231.23, 193.032],
  ["M9", 236.23, 182.28], ["M9", 236.23, 187.656], ["M9", 236.23, 193.032], ["M9", 241.23, 182.28], ["M9", 241.23, 187.656], ["M9", 241.23, 193.032],
  ["M9", 271.23, 182.28], ["M9", 271.23, 187.656], ["M9", 271.23, 193.032], ["M9", 276.23, 182.28], ["M9", 276.23, 187.656], ["M9", 276.23, 193.032],
  ["M9", 281.23, 182.28], ["M9", 281.23, 187.656], ["M9", 281.23, 193.032], ["M9", 286.23, 182.28], ["M9", 286.23, 187.656], ["M9", 286.23, 193.032],
  ["M9", 1.23, 236.04], ["M9", 1.23, 241.416], ["M9", 1.23, 246.792], ["M9", 6.23, 236.04], ["M9", 6.23, 241.416], ["M9", 6.23, 246.792],
  ["M9", 11.23, 236.04], ["M9", 11.23, 241.416], ["M9", 11.23, 246.792], ["M9", 16.23, 236.04], ["M9", 16.23, 241.416], ["M9", 16.23, 246.792],
  ["M9", 46.23, 236.04], ["M9", 46.23, 241.416], ["M9", 46.23, 246.792], ["M9", 51.23, 236.04], ["M9", 51.23, 241.416], ["M9", 51.23, 246.792],
  ["M9", 56.23, 236.04], ["M9", 56.23, 241.416], ["M9", 56.23, 246.792], ["M9", 61.23, 236.04], ["M9", 61.23, 241.416], ["M9", 61.23, 246.792],
  ["M9", 91.23, 236.04], ["M9", 91.23, 241.416], ["M9", 91.23, 246.792], ["M9", 96.23, 236.04], ["M9", 96.23, 241.416], ["M9", 96.23, 246.792],
  ["M9", 101.23, 236.04], ["M9", 101.23, 241.416], ["M9", 101.23, 246.792], ["M9", 106.23, 236.04], ["M9", 106.23, 241.416], ["M9", 106.23, 246.792],
  ["M9", 136.23, 236.04], ["M9", 136.23, 241.416], ["M9", 136.23, 246.792], ["M9", 141.23, 236.04], ["M9", 141.23, 241.416], ["M9", 141.23, 246.792],
  ["M9", 146.23, 236.04], ["M9", 146.23, 241.416], ["M9", 146.23, 246.792], ["M9", 151.23, 236.04], ["M9", 151.23, 241.416], ["M9", 151.23, 246.792],
  ["M9", 181.23, 236.04], ["M9", 181.23, 241.416], ["M9", 181.23, 246.792], ["M9", 186.23, 236.04], ["M9", 186.23, 241.416], ["M9", 186.23, 246.792],
  ["M9", 191.23, 236.04], ["M9", 191.23, 241.416], ["M9", 191.23, 246.792], ["M9", 196.23, 236.04], ["M9", 196.23, 241.416], ["M9", 196.23, 246.792],
  ["M9", 226.23, 236.04], ["M9", 226.23, 241.416], ["M9", 226.23, 246.792], ["M9", 231.23, 236.04], ["M9", 231.23, 241.416], ["M9", 231.23, 246.792],
  ["M9", 236.23, 236.04], ["M9", 236.23, 241.416], ["M9", 236.23, 246.792], ["M9", 241.23, 236.04], ["M9", 241.23, 241.416], ["M9", 241.23, 246.792],
  ["M9", 271.23, 236.04], ["M9", 271.23, 241.416], ["M9", 271.23, 246.792], ["M9", 276.23, 236.04], ["M9", 276.23, 241.416], ["M9", 276.23, 246.792],
  ["M9", 281.23, 236.04], ["M9", 281.23, 241.416], ["M9", 281.23, 246.792], ["M9", 286.23, 236.04], ["M9", 286.23, 241.416], ["M9", 286.23, 246.792],
  ["M9", 1.23, 289.8], ["M9", 1.23, 295.176], ["M9", 1.23, 300.552], ["M9", 6.23, 289.8], ["M9", 6.23, 295.176], ["M9", 6.23, 300.552],
  ["M9", 11.23, 289.8], ["M9", 11.23, 295.176], ["M9", 11.23, 300.552], ["M9", 16.23, 289.8], ["M9", 16.23, 295.176], ["M9", 16.23, 300.552],
  ["M9", 46.23, 289.8], ["M9", 46.23, 295.176], ["M9", 46.23, 300.552], ["M9", 51.23, 289.8], ["M9", 51.23, 295.176], ["M9", 51.23, 300.552],
  ["M9", 56.23, 289.8], ["M9", 56.23, 295.176], ["M9", 56.23, 300.552], ["M9", 61.23, 289.8], ["M9", 61.23, 295.176], ["M9", 61.23, 300.552],
  ["M9", 91.23, 289.8], ["M9", 91.23, 295.176], ["M9", 91.23, 300.552], ["M9", 96.23, 289.8], ["M9", 96.23, 295.176], ["M9", 96.23, 300.552],
  ["M9", 101.23, 289.8], ["M9", 101.23, 295.176], ["M9", 101.23, 300.552], ["M9", 106.23, 289.8], ["M9", 106.23, 295.176], ["M9", 106.23, 300.552],
  ["M9", 136.23, 289.8], ["M9", 136.23, 295.176], ["M9", 136.23, 300.552], ["M9", 141.23, 289.8], ["M9", 141.23, 295.176], ["M9", 141.23, 300.552],
  ["M9", 146.23, 289.8], ["M9", 146.23, 295.176], ["M9", 146.23, 300.552], ["M9", 151.23, 289.8], ["M9", 151.23, 295.176], ["M9", 151.23, 300.552],
  ["M9", 181.23, 289.8], ["M9", 181.23, 295.176], ["M9", 181.23, 300.552], ["M9", 186.23, 289.8], ["M9", 186.23, 295.176], ["M9", 186.23, 300.552],
  ["M9", 191.23, 289.8], ["M9", 191.23, 295.176], ["M9", 191.23, 300.552], ["M9", 196.23, 289.8], ["M9", 196.23, 295.176], ["M9", 196.23, 300.552],
  ["M9", 226.23, 289.8], ["M9", 226.23, 295.176], ["M9", 226.23, 300.552], ["M9", 231.23, 289.8], ["M9", 231.23, 295.176], ["M9", 231.23, 300.552],
  ["M9", 236.23, 289.8], ["M9", 236.23, 295.176], ["M9", 236.23, 300.552], ["M9", 241.23, 289.8], ["M9", 241.23, 295.176], ["M9", 241.23, 300.552],
  ["M9", 271.23, 289.8], ["M9", 271.23, 295.176], ["M9", 271.23, 300.552], ["M9", 276.23, 289.8], ["M9", 276.23, 295.176], ["M9", 276.23, 300.552],
  ["M9", 281.23, 289.8], ["M9", 281.23, 295.176], ["M9", 281.23, 300.552], ["M9", 286.23, 289.8], ["M9", 286.23, 295.176], ["M9", 286.23, 300.552],
  ["M9", 1.23, 343.56], ["M9", 1.23, 348.936], ["M9", 1.23, 354.312], ["M9", 6.23, 343.56], ["M9", 6.23, 348.936], ["M9", 6.23, 354.312],
  ["M9", 11.23, 343.56], ["M9", 11.23, 348.936], ["M9", 11.23, 354.312], ["M9", 16.23, 343.56], ["M9", 16.23, 348.936], ["M9", 16.23, 354.312],
  ["M9", 46.23, 343.56], ["M9", 46.23, 348.936], ["M9", 46.23, 354.312], ["M9", 51.23, 343.56], ["M9", 51.23, 348.936], ["M9", 51.23, 354.312],
  ["M9", 56.23, 343.56], ["M9", 56.23, 348.936], ["M9", 56.23, 354.312], ["M9", 61.23, 343.56], ["M9", 61.23, 348.936], ["M9", 61.23, 354.312],
  ["M9", 91.23, 343.56], ["M9", 91.23, 348.936], ["M9", 91.23, 354.312], ["M9", 96.23, 343.56], ["M9", 96.23, 348.936], ["M9", 96.23, 354.312],
  ["M9", 101.23, 343.56], ["M9", 101.23, 348.936], ["M9", 101.23, 354.312], ["M9", 106.23, 343.56], ["M9", 106.23, 348.936], ["M9", 106.23, 354.312],
  ["M9", 136.23, 343.56], ["M9", 136.23, 348.936], ["M9", 136.23, 354.312], ["M9", 141.23, 343.56], ["M9", 141.23, 348.936], ["M9", 141.23, 354.312],
  ["M9", 146.23, 343.56], ["M9", 146.23, 348.936], ["M9", 146.23, 354.312], ["M9", 151.23, 343.56], ["M9", 151.23, 348.936], ["M9", 151.23, 354.312],
  ["M9", 181.23, 343.56], ["M9", 181.23, 348.936], ["M9", 181.23, 354.312], ["M9", 186.23, 343.56], ["M9", 186.23, 348.936], ["M9", 186.23, 354.312],
  ["M9", 191.23, 343.56], ["M9", 191.23, 348.936], ["M9", 191.23, 354.312], ["M9", 196.23, 343.56], ["M9", 196.23, 348.936], ["M9", 196.23, 354.312],
  ["M9", 226.23, 343.56], ["M9", 226.23, 348.936], ["M9", 226.23, 354.312], ["M9", 231.23, 343.56], ["M9", 231.23, 348.936], ["M9", 231.23, 354.312],
  ["M9", 236.23, 343.56], ["M9", 236.23, 348.936], ["M9", 236.23, 354.312], ["M9", 241.23, 343.56], ["M9", 241.23, 348.936], ["M9", 241.23, 354.312],
  ["M9", 271.23, 343.56], ["M9", 271.23, 348.936], ["M9", 271.23, 354.312], ["M9", 276.23, 343.56], ["M9", 276.23, 348.936], ["M9", 276.23, 354.312],
  ["M9", 281.23, 343.56], ["M9", 281.23, 348.936], ["M9", 281.23, 354.312], ["M9", 286.23, 343.56], ["M9", 286.23, 348.936], ["M9", 286.23, 354.312],
  ["M9", 1.23, 397.32], ["M9", 1.23, 402.696], ["M9", 1.23, 408.072], ["M9", 6.23, 397.32], ["M9", 6.23, 402.696], ["M9", 6.23, 408.072],
  ["M9", 11.23, 397.32], ["M9", 11.23, 402.696], ["M9", 11.23, 408.072], ["M9", 16.23, 397.32], ["M9", 16.23, 402.696], ["M9", 16.23, 408.072],
  ["M9", 46.23, 397.32], ["M9", 46.23, 402.696], ["M9", 46.23, 408.072], ["M9", 51.23, 397.32], ["M9", 51.23, 402.696], ["M9", 51.23, 408.072],
  ["M9", 56.23, 397.32], ["M9", 56.23, 402.696], ["M9", 56.23, 408.072], ["M9", 61.23, 397.32], ["M9", 61.23, 402.696], ["M9", 61.23, 408.072],
  ["M9", 91.23, 397.32], ["M9", 91.23, 402.696], ["M9", 91.23, 408.072], ["M9", 96.23, 397.32], ["M9", 96.23, 402.696], ["M9", 96.23, 408.072],
  ["M9", 101.23, 397.32], ["M9", 101.23, 402.696], ["M9", 101.23, 408.072], ["M9", 106.23, 397.32], ["M9", 106.23, 402.696], ["M9", 106.23, 408.072],
  ["M9", 136.23, 397.32], ["M9", 136.23, 402.696], ["M9", 136.23, 408.072], ["M9", 141.23, 397.32], ["M9", 141.23, 402.696], ["M9", 141.23, 408.072],
  ["M9", 146.23, 397.32], ["M9", 146.23, 402.696], ["M9", 146.23, 408.072], ["M9", 151.23, 397.32], ["M9", 151.23, 402.696], ["M9", 151.23, 408.072],
  ["M9", 181.23, 397.32], ["M9", 181.23, 402.696], ["M9", 181.23, 408.072], ["M9", 186.23, 397.32], ["M9", 186.23, 402.696], ["M9", 186.23, 408.072],
  ["M9", 191.23, 397.32], ["M9", 191.23, 402.696], ["M9", 191.23, 408.072], ["M9", 196.23, 397.32], ["M9", 196.23, 402.696], ["M9", 196.23, 408.072],
  ["M9", 226.23, 397.32], ["M9", 226.23, 402.696], ["M9", 226.23, 408.072], ["M9", 231.23, 397.32], ["M9", 231.23, 402.696], ["M9", 231.23, 408.072],
  ["M9", 236.23, 397.32], ["M9", 236.23, 402.696], ["M9", 236.23, 408.072], ["M9", 241.23, 397.32], ["M9", 241.23, 402.696], ["M9", 241.23, 408.072],
  ["M9", 271.23, 397.32], ["M9", 271.23, 402.696], ["M9", 271.23, 408.072], ["M9", 276.23, 397.32], ["M9", 276.23, 402.696], ["M9", 276.23, 408.072],
  ["M9", 281.23, 397.32], ["M9", 281.23, 402.696], ["M9", 281.23, 408.072], ["M9", 286.23, 397.32], ["M9", 286.23, 402.696], ["M9", 286.23, 408.072],
]
sources.VSS = [
  ["M9", 23.73, 18.312], ["M9", 23.73, 23.688], ["M9", 23.73, 29.064], ["M9", 28.73, 18.312], ["M9", 28.73, 23.688], ["M9", 28.73, 29.064],
  ["M9", 33.73, 18.312], ["M9", 33.73, 23.688], ["M9", 33.73, 29.064], ["M9", 38.73, 18.312], ["M9", 38.73, 23.688], ["M9", 38.73, 29.064],
  ["M9", 68.73, 18.312], ["M9", 68.73, 23.688], ["M9", 68.73, 29.064], ["M9", 73.73, 18.312], ["M9", 73.73, 23.688], ["M9", 73.73, 29.064],
  ["M9", 78.73, 18.312], ["M9", 78.73, 23.688], ["M9", 78.73, 29.064], ["M9", 83.73, 18.312], ["M9", 83.73, 23.688], ["M9", 83.73, 29.064],
  ["M9", 113.73, 18.312], ["M9", 113.73, 23.688], ["M9", 113.73, 29.064], ["M9", 118.73, 18.312], ["M9", 118.73, 23.688], ["M9", 118.73, 29.064],
  ["M9", 123.73, 18.312], ["M9", 123.73, 23.688], ["M9", 123.73, 29.064], ["M9", 128.73, 18.312], ["M9", 128.73, 23.688], ["M9", 128.73, 29.064],
  ["M9", 158.73, 18.312], ["M9", 158.73, 23.688], ["M9", 158.73, 29.064], ["M9", 163.73, 18.312], ["M9", 163.73, 23.688], ["M9", 163.73, 29.064],
  ["M9", 168.73, 18.312], ["M9", 168.73, 23.688], ["M9", 168.73, 29.064], ["M9", 173.73, 18.312], ["M9", 173.73, 23.688], ["M9", 173.73, 29.064],
  ["M9", 203.73, 18.312], ["M9", 203.73, 23.688], ["M9", 203.73, 29.064], ["M9", 208.73, 18.312], ["M9", 208.73, 23.688], ["M9", 208.73, 29.064],
  ["M9", 213.73, 18.312], ["M9", 213.73, 23.688], ["M9", 213.73, 29.064], ["M9", 218.73, 18.312], ["M9", 218.73, 23.688], ["M9", 218.73, 29.064],
  ["M9", 248.73, 18.312], ["M9", 248.73, 23.688], ["M9", 248.73, 29.064], ["M9", 253.73, 18.312], ["M9", 253.73, 23.688], ["M9", 253.73, 29.064],
  ["M9", 258.73, 18.312], ["M9", 258.73, 23.688], ["M9", 258.73, 29.064], ["M9", 263.73, 18.312], ["M9", 263.73, 23.688], ["M9", 263.73, 29.064],
  ["M9", 293.73, 18.312], ["M9", 293.73, 23.688], ["M9", 293.73, 29.064], ["M9", 298.73, 18.312], ["M9", 298.73, 23.688], ["M9", 298.73, 29.064],
  ["M9", 303.73, 18.312], ["M9", 303.73, 23.688], ["M9", 303.73, 29.064], ["M9", 308.73, 18.312], ["M9", 308.73, 23.688], ["M9", 308.73, 29.064],
  ["M9", 23.73, 72.072], ["M9", 23.73, 77.448], ["M9", 23.73, 82.824], ["M9", 28.73, 72.072], ["M9", 28.73, 77.448], ["M9", 28.73, 82.824],
  ["M9", 33.73, 72.072], ["M9", 33.73, 77.448], ["M9", 33.73, 82.824], ["M9", 38.73, 72.072], ["M9", 38.73, 77.448], ["M9", 38.73, 82.824],
  ["M9", 68.73, 72.072], ["M9", 68.73, 77.448], ["M9", 68.73, 82.824], ["M9", 73.73, 72.072], ["M9", 73.73, 77.448], ["M9", 73.73, 82.824],
  ["M9", 78.73, 72.072], ["M9", 78.73, 77.448], ["M9", 78.73, 82.824], ["M9", 83.73, 72.072], ["M9", 83.73, 77.448], ["M9", 83.73, 82.824],
  ["M9", 113.73, 72.072], ["M9", 113.73, 77.448], ["M9", 113.73, 82.824], ["M9", 118.73, 72.072], ["M9", 118.73, 77.448], ["M9", 118.73, 82.824],
  ["M9", 123.73, 72.072], ["M9", 123.73, 77.448], ["M9", 123.73, 82.824], ["M9", 128.73, 72.072], ["M9", 128.73, 77.448], ["M9", 128.73, 82.824],
  ["M9", 158.73, 72.072], ["M9", 158.73, 77.448], ["M9", 158.73, 82.824], ["M9", 163.73, 72.072], ["M9", 163.73, 77.448], ["M9", 163.73, 82.824],
  ["M9", 168.73, 72.072], ["M9", 168.73, 77.448], ["M9", 168.73, 82.824], ["M9", 173.73, 72.072], ["M9", 173.73, 77.448], ["M9", 173.73, 82.824],
  ["M9", 203.73, 72.072], ["M9", 203.73, 77.448], ["M9", 203.73, 82.824], ["M9", 208.73, 72.072], ["M9", 208.73, 77.448], ["M9", 208.73, 82.824],
  ["M9", 213.73, 72.072], ["M9", 213.73, 77.448], ["M9", 213.73, 82.824], ["M9", 218.73, 72.072], ["M9", 218.73, 77.448], ["M9", 218.73, 82.824],
  ["M9", 248.73, 72.072], ["M9", 248.73, 77.448], ["M9", 248.73, 82.824], ["M9", 253.73, 72.072], ["M9", 253.73, 77.448], ["M9", 253.73, 82.824],
  ["M9", 258.73, 72.072], ["M9", 258.73, 77.448], ["M9", 258.73, 82.824], ["M9", 263.73, 72.072], ["M9", 263.73, 77.448], ["M9", 263.73, 82.824],
  ["M9", 293.73, 72.072], ["M9", 293.73, 77.448], ["M9", 293.73, 82.824], ["M9", 298.73, 72.072], ["M9", 298.73, 77.448], ["M9", 298.73, 82.824],
  ["M9", 303.73, 72.072], ["M9", 303.73, 77.448], ["M9", 303.73, 82.824], ["M9", 308.73, 72.072], ["M9", 308.73, 77.448], ["M9", 308.73, 82.824],
  ["M9", 23.73, 125.832], ["M9", 23.73, 131.208], ["M9", 23.73, 136.584], ["M9", 28.73, 125.832], ["M9", 28.73, 131.208], ["M9", 28.73, 136.584],
  ["M9", 33.73, 125.832], ["M9", 33.73, 131.208], ["M9", 33.73, 136.584], ["M9", 38.73, 125.832], ["M9", 38.73, 131.208], ["M9", 38.73, 136.584],
  ["M9", 68.73, 125.832], ["M9", 68.73, 131.208], ["M9", 68.73, 136.584], ["M9", 73.73, 125.832], ["M9", 73.73, 131.208], ["M9", 73.73, 136.584],
  ["M9", 78.73, 125.832], ["M9", 78.73, 131.208], ["M9", 78.73, 136.584], ["M9", 83.73, 125.832], ["M9", 83.73, 131.208], ["M9", 83.73, 136.584],
  ["M9", 113.73, 125.832], ["M9", 113.73, 131.208], ["M9", 113.73, 136.584], ["M9", 118.73, 125.832], ["M9", 118.73, 131.208], ["M9", 118.73, 136.584],
  ["M9", 123.73, 125.832], ["M9", 123.73, 131.208], ["M9", 123.73, 136.584], ["M9", 128.73, 125.832], ["M9", 128.73, 131.208], ["M9", 128.73, 136.584],
  ["M9", 158.73, 125.832], ["M9", 158.73, 131.208], ["M9", 158.73, 136.584], ["M9", 163.73, 125.832], ["M9", 163.73, 131.208], ["M9", 163.73, 136.584],
  ["M9", 168.73, 125.832], ["M9", 168.73, 131.208], ["M9", 168.73, 136.584], ["M9", 173.73, 125.832], ["M9", 173.73, 131.208], ["M9", 173.73, 136.584],
  ["M9", 203.73, 125.832], ["M9", 203.73, 131.208], ["M9", 203.73, 136.584], ["M9", 208.73, 125.832], ["M9", 208.73, 131.208], ["M9", 208.73, 136.584],
  ["M9", 213.73, 125.832], ["M9", 213.73, 131.208], ["M9", 213.73, 136.584], ["M9", 218.73, 125.832], ["M9", 218.73, 131.208], ["M9", 218.73, 136.584],
  ["M9", 248.73, 125.832], ["M9", 248.73, 131.208], ["M9", 248.73, 136.584], ["M9", 253.73, 125.832], ["M9", 253.73, 131.208], ["M9", 253.73, 136.584],
  ["M9", 258.73, 125.832], ["M9", 258.73, 131.208], ["M9", 258.73, 136.584], ["M9", 263.73, 125.832], ["M9", 263.73, 131.208], ["M9", 263.73, 136.584],
  ["M9", 293.73, 125.832], ["M9", 293.73, 131.208], ["M9", 293.73, 136.584], ["M9", 298.73, 125.832], ["M9", 298.73, 131.208], ["M9", 298.73, 136.584],
  ["M9", 303.73, 125.832], ["M9", 303.73, 131.208], ["M9", 303.73, 136.584], ["M9", 308.73, 125.832], ["M9", 308.73, 131.208], ["M9", 308.73, 136.584],
  ["M9", 23.73, 179.592], ["M9", 23.73, 184.968], ["M9", 23.73, 190.344], ["M9", 28.73, 179.592], ["M9", 28.73, 184.968], ["M9", 28.73, 190.344],
  ["M9", 33.73, 179.592], ["M9", 33.73, 184.968], ["M9", 33.73, 190.344], ["M9", 38.73, 179.592], ["M9", 38.73, 184.968], ["M9", 38.73, 190.344],
  ["M9", 68.73, 179.592], ["M9", 68.73, 184.968], ["M9", 68.73, 190.344], ["M9", 73.73, 179.592], ["M9", 73.73, 184.968], ["M9", 73.73, 190.344],
  ["M9", 78.73, 179.592], ["M9", 78.73, 184.968], ["M9", 78.73, 190.344], ["M9", 83.73, 179.592], ["M9", 83.73, 184.968], ["M9", 83.73, 190.344],
  ["M9", 113.73, 179.592], ["M9", 113.73, 184.968], ["M9", 113.73, 190.344], ["M9", 118.73, 179.592], ["M9", 118.73, 184.968], ["M9", 118.73, 190.344],
  ["M9", 123.73, 179.592], ["M9", 123.73, 184.968], ["M9", 123.73, 190.344], ["M9", 128.73, 179.592], ["M9", 128.73, 184.968], ["M9", 128.73, 190.344],
  ["M9", 158.73, 179.592], ["M9", 158.73, 184.968], ["M9", 158.73, 190.344], ["M9", 163.73, 179.592], ["M9", 163.73, 184.968], ["M9", 163.73, 190.344],
  ["M9", 168.73, 179.592], ["M9", 168.73, 184.968], ["M9", 168.73, 190.344], ["M9", 173.73, 179.592], ["M9", 173.73, 184.968], ["M9", 173.73, 190.344],
  ["M9", 203.73, 179.592], ["M9", 203.73, 184.968], ["M9", 203.73, 190.344], ["M9", 208.73, 179.592], ["M9", 208.73, 184.968], ["M9", 208.73, 190.344],
  ["M9", 213.73, 179.592], ["M9", 213.73, 184.968], ["M9", 213.73, 190.344], ["M9", 218.73, 179.592], ["M9", 218.73, 184.968], ["M9", 218.73, 190.344],
  ["M9", 248.73, 179.592], ["M9", 248.73, 184.968], ["M9", 248.73, 190.344], ["M9", 253.73, 179.592], ["M9", 253.73, 184.968], ["M9", 253.73, 190.344],
  ["M9", 258.73, 179.592], ["M9", 258.73, 184.968], ["M9", 258.73, 190.344], ["M9", 263.73, 179.592], ["M9", 263.73, 184.968], ["M9", 263.73, 190.344],
  ["M9", 293.73, 179.592], ["M9", 293.73, 184.968], ["M9", 293.73, 190.344], ["M9", 298.73, 179.592], ["M9", 298.73, 184.968], ["M9", 298.73, 190.344],
  ["M9", 303.73, 179.592], ["M9", 303.73, 184.968], ["M9", 303.73, 190.344], ["M9", 308.73, 179.592], ["M9", 308.73, 184.968], ["M9", 308.73, 190.344],
  ["M9", 23.73, 233.352], ["M9", 23.73, 238.728], ["M9", 23.73, 244.104], ["M9", 28.73, 233.352], ["M9", 28.73, 238.728], ["M9", 28.73, 244.104],
  ["M9", 33.73, 233.352], ["M9", 33.73, 238.728], ["M9", 33.73, 244.104], ["M9", 38.73, 233.352], ["M9", 38.73, 238.728], ["M9", 38.73, 244.104],
  ["M9", 68.73, 233.352], ["M9", 68.73, 238.728], ["M9", 68.73, 244.104], ["M9", 73.73, 233.352], ["M9", 73.73, 238.728], ["M9", 73.73, 244.104],
  ["M9", 78.73, 233.352], ["M9", 78.73, 238.728], ["M9", 78.73, 244.104], ["M9", 83.73, 233.352], ["M9", 83.73, 238.728], ["M9", 83.73, 244.104],
  ["M9", 113.73, 233.352], ["M9", 113.73, 238.728], ["M9", 113.73, 244.104], ["M9", 118.73, 233.352], ["M9", 118.73, 238.728], ["M9", 118.73, 244.104],
  ["M9", 123.73, 233.352], ["M9", 123.73, 238.728], ["M9", 123.73, 244.104], ["M9", 128.73, 233.352], ["M9", 128.73, 238.728], ["M9", 128.73, 244.104],
  ["M9", 158.73, 233.352], ["M9", 158.73, 238.728], ["M9", 158.73, 244.104], ["M9", 163.73, 233.352], ["M9", 163.73, 238.728], ["M9", 163.73, 244.104],
  ["M9", 168.73, 233.352], ["M9", 168.73, 238.728], ["M9", 168.73, 244.104], ["M9", 173.73, 233.352], ["M9", 173.73, 238.728], ["M9", 173.73, 244.104],
  ["M9", 203.73, 233.352], ["M9", 203.73, 238.728], ["M9", 203.73, 244.104], ["M9", 208.73, 233.352], ["M9", 208.73, 238.728], ["M9", 208.73, 244.104],
  ["M9", 213.73, 233.352], ["M9", 213.73, 238.728], ["M9", 213.73, 244.104], ["M9", 218.73, 233.352], ["M9", 218.73, 238.728], ["M9", 218.73, 244.104],
  ["M9", 248.73, 233.352], ["M9", 248.73, 238.728], ["M9", 248.73, 244.104], ["M9", 253.73, 233.352], ["M9", 253.73, 238.728], ["M9", 253.73, 244.104],
  ["M9", 258.73, 233.352], ["M9", 258.73, 238.728], ["M9", 258.73, 244.104], ["M9", 263.73, 233.352], ["M9", 263.73, 238.728], ["M9", 263.73, 244.104],
  ["M9", 293.73, 233.352], ["M9", 293.73, 238.728], ["M9", 293.73, 244.104], ["M9", 298.73, 233.352], ["M9", 298.73, 238.728], ["M9", 298.73, 244.104],
  ["M9", 303.73, 233.352], ["M9", 303.73, 238.728], ["M9", 303.73, 244.104], ["M9", 308.73, 233.352], ["M9", 308.73, 238.728], ["M9", 308.73, 244.104],
  ["M9", 23.73, 287.112], ["M9", 23.73, 292.488], ["M9", 23.73, 297.864], ["M9", 28.73, 287.112], ["M9", 28.73, 292.488], ["M9", 28.73, 297.864],
  ["M9", 33.73, 287.112], ["M9", 33.73, 292.488], ["M9", 33.73, 297.864], ["M9", 38.73, 287.112], ["M9", 38.73, 292.488], ["M9", 38.73, 297.864],
  ["M9", 68.73, 287.112], ["M9", 68.73, 292.488], ["M9", 68.73, 297.864], ["M9", 73.73, 287.112], ["M9", 73.73, 292.488], ["M9", 73.73, 297.864],
  ["M9", 78.73, 287.112], ["M9", 78.73, 292.488], ["M9", 78.73, 297.864], ["M9", 83.73, 287.112], ["M9", 83.73, 292.488], ["M9", 83.73, 297.864],
  ["M9", 113.73, 287.112], ["M9", 113.73, 292.488], ["M9", 113.73, 297.864], ["M9", 118.73, 287.112], ["M9", 118.73, 292.488], ["M9", 118.73, 297.864],
  ["M9", 123.73, 287.112], ["M9", 123.73, 292.488], ["M9", 123.73, 297.864], ["M9", 128.73, 287.112], ["M9", 128.73, 292.488], ["M9", 128.73, 297.864],
  ["M9", 158.73, 287.112], ["M9", 158.73, 292.488], ["M9", 158.73, 297.864], ["M9", 163.73, 287.112], ["M9", 163.73, 292.488], ["M9", 163.73, 297.864],
  ["M9", 168.73, 287.112], ["M9", 168.73, 292.488], ["M9", 168.73, 297.864], ["M9", 173.73, 287.112], ["M9", 173.73, 292.488], ["M9", 173.73, 297.864],
  ["M9", 203.73, 287.112], ["M9", 203.73, 292.488], ["M9", 203.73, 297.864], ["M9", 208.73, 287.112], ["M9", 208.73, 292.488], ["M9", 208.73, 297.864],
  ["M9", 213.73, 287.112], ["M9", 213.73, 292.488], ["M9", 213.73, 297.864], ["M9", 218.73, 287.112], ["M9", 218.73, 292.488], ["M9", 218.73, 297.864],
  ["M9", 248.73, 287.112], ["M9", 248.73, 292.488], ["M9", 248.73, 297.864], ["M9", 253.73, 287.112], ["M9", 253.73, 292.488], ["M9", 253.73, 297.864],
  ["M9", 258.73, 287.112], ["M9", 258.73, 292.488], ["M9", 258.73, 297.864], ["M9", 263.73, 287.112], ["M9", 263.73, 292.488], ["M9", 263.73, 297.864],
  ["M9", 293.73, 287.112], ["M9", 293.73, 292.488], ["M9", 293.73, 297.864], ["M9", 298.73, 287.112], ["M9", 298.73, 292.488], ["M9", 298.73, 297.864],
  ["M9", 303.73, 287.112], ["M9", 303.73, 292.488], ["M9", 303.73, 297.864], ["M9", 308.73, 287.112], ["M9", 308.73, 292.488], ["M9", 308.73, 297.864],
  ["M9", 23.73, 340.872], ["M9", 23.73, 346.248], ["M9", 23.73, 351.624], ["M9", 28.73, 340.872], ["M9", 28.73, 346.248], ["M9", 28.73, 351.624],
  ["M9", 33.73, 340.872], ["M9", 33.73, 346.248], ["M9", 33.73, 351.624], ["M9", 38.73, 340.872], ["M9", 38.73, 346.248], ["M9", 38.73, 351.624],
  ["M9", 68.73, 340.872], ["M9", 68.73, 346.248], ["M9", 68.73, 351.624], ["M9", 73.73, 340.872], ["M9", 73.73, 346.248], ["M9", 73.73, 351.624],
  ["M9", 78.73, 340.872], ["M9", 78.73, 346.248], ["M9", 78.73, 351.624], ["M9", 83.73, 340.872], ["M9", 83.73, 346.248], ["M9", 83.73, 351.624],
  ["M9", 113.73, 340.872], ["M9", 113.73, 346.248], ["M9", 113.73, 351.624], ["M9", 118.73, 340.872], ["M9", 118.73, 346.248], ["M9", 118.73, 351.624],
  ["M9", 123.73, 340.872], ["M9", 123.73, 346.248], ["M9", 123.73, 351.624], ["M9", 128.73, 340.872], ["M9", 128.73, 346.248], ["M9", 128.73, 351.624],
  ["M9", 158.73, 340.872], ["M9", 158.73, 346.248], ["M9", 158.73, 351.624], ["M9", 163.73, 340.872], ["M9", 163.73, 346.248], ["M9", 163.73, 351.624],
  ["M9", 168.73, 340.872], ["M9", 168.73, 346.248], ["M9", 168.73, 351.624], ["M9", 173.73, 340.872], ["M9", 173.73, 346.248], ["M9", 173.73, 351.624],
  ["M9", 203.73, 340.872], ["M9", 203.73, 346.248], ["M9", 203.73, 351.624], ["M9", 208.73, 340.872], ["M9", 208.73, 346.248], ["M9", 208.73, 351.624],
  ["M9", 213.73, 340.872], ["M9", 213.73, 346.248], ["M9", 213.73, 351.624], ["M9", 218.73, 340.872], ["M9", 218.73, 346.248], ["M9", 218.73, 351.624],
  ["M9", 248.73, 340.872], ["M9", 248.73, 346.248], ["M9", 248.73, 351.624], ["M9", 253.73, 340.872], ["M9", 253.73, 346.248], ["M9", 253.73, 351.624],
  ["M9", 258.73, 340.872], ["M9", 258.73, 346.248], ["M9", 258.73, 351.624], ["M9", 263.73, 340.872], ["M9", 263.73, 346.248], ["M9", 263.73, 351.624],
  ["M9", 293.73, 340.872], ["M9", 293.73, 346.248], ["M9", 293.73, 351.624], ["M9", 298.73, 340.872], ["M9", 298.73, 346.248], ["M9", 298.73, 351.624],
  ["M9", 303.73, 340.872], ["M9", 303.73, 346.248], ["M9", 303.73, 351.624], ["M9", 308.73, 340.872], ["M9", 308.73, 346.248], ["M9", 308.73, 351.624],
  ["M9", 23.73, 394.632], ["M9", 23.73, 400.008], ["M9", 23.73, 405.384], ["M9", 28.73, 394.632], ["M9", 28.73, 400.008], ["M9", 28.73, 405.384],
  ["M9", 33.73, 394.632], ["M9", 33.73, 400.008], ["M9", 33.73, 405.384], ["M9", 38.73, 394.632], ["M9", 38.73, 400.008], ["M9", 38.73, 405.384],
  ["M9", 68.73, 394.632], ["M9", 68.73, 400.008], ["M9", 68.73, 405.384], ["M9", 73.73, 394.632], ["M9", 73.73, 400.008], ["M9", 73.73, 405.384],
  ["M9", 78.73, 394.632], ["M9", 78.73, 400.008], ["M9", 78.73, 405.384], ["M9", 83.73, 394.632], ["M9", 83.73, 400.008], ["M9", 83.73, 405.384],
  ["M9", 113.73, 394.632], ["M9", 113.73, 400.008], ["M9", 113.73, 405.384], ["M9", 118.73, 394.632], ["M9", 118.73, 400.008], ["M9", 118.73, 405.384],
  ["M9", 123.73, 394.632], ["M9", 123.73, 400.008], ["M9", 123.73, 405.384], ["M9", 128.73, 394.632], ["M9", 128.73, 400.008], ["M9", 128.73, 405.384],
  ["M9", 158.73, 394.632], ["M9", 158.73, 400.008], ["M9", 158.73, 405.384], ["M9", 163.73, 394.632], ["M9", 163.73, 400.008], ["M9", 163.73, 405.384],
  ["M9", 168.73, 394.632], ["M9", 168.73, 400.008], ["M9", 168.73, 405.384], ["M9", 173.73, 394.632], ["M9", 173.73, 400.008], ["M9", 173.73, 405.384],
  ["M9", 203.73, 394.632], ["M9", 203.73, 400.008], ["M9", 203.73, 405.384], ["M9", 208.73, 394.632], ["M9", 208.73, 400.008], ["M9", 208.73, 405.384],
  ["M9", 213.73, 394.632], ["M9", 213.73, 400.008], ["M9", 213.73, 405.384], ["M9", 218.73, 394.632], ["M9", 218.73, 400.008], ["M9", 218.73, 405.384],
  ["M9", 248.73, 394.632], ["M9", 248.73, 400.008], ["M9", 248.73, 405.384], ["M9", 253.73, 394.632], ["M9", 253.73, 400.008], ["M9", 253.73, 405.384],
  ["M9", 258.73, 394.632], ["M9", 258.73, 400.008], ["M9", 258.73, 405.384], ["M9", 263.73, 394.632], ["M9", 263.73, 400.008], ["M9", 263.73, 405.384],
  ["M9", 293.73, 394.632], ["M9", 293.73, 400.008], ["M9", 293.73, 405.384], ["M9", 298.73, 394.632], ["M9", 298.73, 400.008], ["M9", 298.73, 405.384],
  ["M9", 303.73, 394.632], ["M9", 303.73, 400.008], ["M9", 303.73, 405.384], ["M9", 308.73, 394.632], ["M9", 308.73, 400.008], ["M9", 308.73, 405.384],
]
# end of bump sources

# A read and a write of one SRAM entry in one cycle must fail the bench through the SRAM model.
# The patch plants it in rtl/, and this configuration's bench reads the patched tree that make
# copies from rtl/, so the fault's build makes that tree again.
[[fault]]
patch = "tests/faults/sram_collision.patch"
build = "make eco1-tree"
fails = "bench"
