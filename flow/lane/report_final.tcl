# Figures on the extracted routed lane

# The final report reads the SPEF once; each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 6_final
