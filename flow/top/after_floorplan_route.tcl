# Scan flops, then one tie cell a SRAM

source [file join [file dirname [info script]] .. lane scan_swap.tcl]

# The netlist ties every SRAM's write mask and spare data bits to one TIEHI
# and one TIELO. Split a tie per pin, they filled the 2 um gaps under the
# SRAMs with single wires from the channel ends (GRT-0116); one pair of ties
# a SRAM gives each SRAM one trunk per value. They are kept from the repairs,
# which split ties towards block pins again.
set block [ord::get_db_block]
set tie_count 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    continue
  }
  set new_nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if { ![string match TIE* [$master getName]] || ![$driver isOutputSignal] } {
        continue
      }
      set key [$master getName]
      if { ![dict exists $new_nets $key] } {
        set name "[$inst getName]_[string tolower [string range $key 0 4]]"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        lappend ties $tie $tie_net
        dict set new_nets $key $tie_net
        incr tie_count
      }
      $iterm disconnect
      $iterm connect [dict get $new_nets $key]
    }
  }
}
foreach object $ties {
  $object setDoNotTouch 1
}
global_connect
puts "SRAM tie cells: $tie_count"
