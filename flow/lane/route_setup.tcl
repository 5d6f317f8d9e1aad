# Global route set-up

# Clock trunks on M5 and M6; the nets at the registers stay on the signal layers.
set_routing_layers -clock M5-M6

# The line TX outputs leave a column of registers at x = 227 um eastwards on
# M2, M4 and M6. With the stock reserve of a quarter, and still with 0.15 on M4
# and M6, a few edges there were a track short after hold repair, so the
# horizontal layers keep less in reserve.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1

# Port buffers
# Repair after the tree took the buffers off some scan inputs, which are
# constant in this mode, and left two host TX bits on inverters. Every signal
# port gets a buffer of its own again, and port buffers are kept from here on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match clk_* [$bterm getName]] } {
    continue
  }
  set iterms [$net getITerms]
  set first [lindex $iterms 0]
  if { [llength $iterms] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]] } {
    set_dont_touch [get_cells [[$first getInst] getName]]
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu) }]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr added
}
puts "Port buffers added: $added"
detailed_placement
