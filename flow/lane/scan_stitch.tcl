# Scan chains

# The 24 chains are shared out between the clock domains by flop count, so that
# the longest chain, which sets the shift time, is as short as it can be. With
# the netlist of 11,036 flops that is:
#
#   chains  0 to  4   clk_hrx    2,448 flops, 490 a chain
#   chains  5 to 10   clk_core   2,536 flops, 423 a chain
#   chains 11 to 22   clk_lrx    5,807 flops, 484 a chain
#   chain  23         clk_htx      245 flops
#
# Each domain's chains are cut by location and balanced to within one flop. A
# chain never crosses a domain and never ends on the first stage of a
# synchronizer (ifec_sync or ifec_reset_sync), whose only load must stay the
# second stage. The chain end drives scan_out through its own buffer, in place
# of the tie of the netlist.
set chain_domains {
  clk_hrx  {0 4}
  clk_core {5 10}
  clk_lrx  {11 22}
  clk_htx  {23 23}
}

source [file join [file dirname [info script]] .. common stitch_chains.tcl]
