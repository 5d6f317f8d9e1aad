# Scan chains of the top's own flops

# Lanes carry chains 0 to 191. The top's own 1,434 flops are all on clk_cfg
# (the register file, its status synchronizers and its reset synchronizer),
# so its three chains share that one domain, about 478 flops each.
set chain_domains {
  clk_cfg {192 194}
}

source [file join [file dirname [info script]] .. common stitch_chains.tcl]
