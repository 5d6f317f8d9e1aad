include = "signoff/ifec_top.limits.toml"
design = "designs/ifec_top.json"
patience = 4

[files]
synth = "build/top/synth/ifec_top.v"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The lane is a hardened partition; its views join here once it is routed.
[[macro]]
name = "ifec_lane"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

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

# A read and a write of one SRAM entry in one cycle must fail the bench through the SRAM model.
[[fault]]
patch = "tests/faults/sram_collision.patch"
fails = "bench"
