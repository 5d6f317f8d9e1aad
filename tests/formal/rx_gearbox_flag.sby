[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top rx_gearbox_flag_miter ifec_pkg.sv rx_gearbox.sv rx_gearbox_held.sv rx_gearbox_flag_miter.sv
prep -top rx_gearbox_flag_miter

[files]
@ROOT@/rtl/ifec_pkg.sv
@ROOT@/rtl/rx_gearbox.sv
@HELD@/rx_gearbox_held.sv
@ROOT@/tests/formal/rx_gearbox_flag_miter.sv
