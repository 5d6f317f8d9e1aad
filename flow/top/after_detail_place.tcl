# Slew repair after legalization

# The legalizer moves repeaters off the lanes into the channels, up to half a
# lane pitch and further where a channel is full, and the long wires from the
# status synchronizers to the strip come out of it with slews over the limit.
# One more design repair on the legal placement mends them, a setup repair
# wins back the delay of its buffers, and the few new cells are legalized in
# place.
source [file join [file dirname [info script]] release_repeaters.tcl]

# This stage does not set the cells that the repairs must leave out.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_design
repair_timing_helper -setup
release_repeaters
adopt_by_location
adopt_into_groups
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "After the slew repair: %d slew violations, worst setup slack %.1f ps" \
  [sta::max_slew_violation_count] [sta::worst_slack -max]]

# The stage's report was written before this hook, so it is written again.
report_metrics 3 "detailed place" true false
