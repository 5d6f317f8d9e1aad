# Verilog netlist of a stage database, for the equivalence check
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
exit
