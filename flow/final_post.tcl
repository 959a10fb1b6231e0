source $::env(LAYOUT_SCRIPTS)/timing_excerpt.tcl

# PARASITICS PER CORNER
# The kit has one set of extraction rules, so both corners read the same SPEF, each on its own.
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
write_timing_excerpt 6_final "extracted"
