include = "signoff/ifec_lane.limits.toml"
design = "designs/ifec_lane.json"
patience = 3

[files]
synth = "build/lane/synth/ifec_lane.v"
def = "build/lane/pnr/results/asap7/ifec_lane/base/6_final.def"
gds = "build/lane/pnr/results/asap7/ifec_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["tx_enable", "rx_enable"]
reason = "quasi-static lane enables from the register file on clk_cfg"

# Lane budgets: the top's port budgets plus 60 ps for the top's port buffer and the wire to the lane edge;
# SRAM pins from the SRAM's access and setup with its clock 60 to 150 ps ahead of the lane's registers.
[[timing.port]]
name = ["hrx_*"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["htx_*"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ltx_*"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["lrx_*"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["tx_mem*", "rx_mem*"]
input_ns = [0.046, 0.195]
output_ns = [0.0, 0.22]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# A lane-level bench of its own: every output in the cycles around each domain reset, symbol
# offsets and lock tolerances that the top's runs do not reach cheaply.
[[extra_bench]]
top = "ifec_lane_tb"
files = ["sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv", "tb/ifec_tb_checker_pkg.sv", "tb/ifec_tb_pkg.sv", "tb/ifec_tb_lane.sv", "tb/ifec_lane_tb.sv"]
plusargs = ["+test=offsets", "+test=resets"]
