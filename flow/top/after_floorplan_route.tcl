# Scan flops, then the SRAMs' tie cells

source [file join [file dirname [info script]] .. lane scan_swap.tcl]

# The netlist ties every SRAM's write mask and spare data bits to one TIEHI
# and one TIELO. Split a tie per pin, they filled the gaps beside the SRAMs
# with single wires; one tie for all 64 mask pins of an SRAM made the router
# join them along the SRAM's edge, inside its outline, which left some 2,000
# spacing faults at the outer SRAMs. Each run of 16 neighbouring pins of one
# value gets its own tie, which the placer puts in the gap in front of them.
# The ties are kept from the repairs, which split ties towards block pins again.
set block [ord::get_db_block]
set pins_per_tie 16
set tie_count 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    continue
  }
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if { [string match TIE* [$master getName]] && [$driver isOutputSignal] } {
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        dict lappend tied [$master getName] [list [$box yMin] $iterm [$driver getMTerm]]
      }
    }
  }
  dict for {master_name entries} $tied {
    set master [[ord::get_db] findMaster $master_name]
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry y iterm driver_mterm
      if { $index % $pins_per_tie == 0 } {
        set name "[$inst getName]_[string tolower [string range $master_name 0 4]][expr {$index / $pins_per_tie}]"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [$driver_mterm getName]] connect $tie_net
        lappend ties $tie $tie_net
        incr tie_count
      }
      $iterm disconnect
      $iterm connect $tie_net
      incr index
    }
  }
}
foreach object $ties {
  $object setDoNotTouch 1
}
global_connect
puts "SRAM tie cells: $tie_count"
