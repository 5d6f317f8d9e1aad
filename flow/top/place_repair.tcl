# Setup repair before legalization, with repeaters released from the placement groups

source [file join [file dirname [info script]] release_repeaters.tcl]

source [file join [file dirname [info script]] .. lane place_repair.tcl]
release_repeaters

# The timing repair rebuffers the synchronizers' long wires to the strip for
# delay alone, and left their weak flops driving up to 100 um of wire. A second
# pass of the design repair mends the slews it left.
repair_design
release_repeaters
adopt_by_location
adopt_into_groups
