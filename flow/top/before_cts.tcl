# SRAM clock pins off the tree

# The tree builder would put the SRAMs and the lanes on one macro tree, with
# the SRAMs far ahead of the lanes' registers. Their clock pins come off the
# nets here and go on a branch beside their lane's clock pin after the tree.
# SRAM_CLOCK_BRANCHES = 0 leaves them to the stock tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [expr {$::env(SRAM_CLOCK_BRANCHES) ? [$block getInsts] : {}}] {
  if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# clock wires
# The platform's clock wire estimate is about M3's; the tree is routed on M5 and up.
set_wire_rc -clock -layer M5
