# Setup repair before legalization

estimate_parasitics -placement
repair_timing_helper -setup
