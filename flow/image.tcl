read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[info exists ::env(IMAGE_DEF)]} {
  read_def $::env(IMAGE_DEF)
} else {
  read_def $::env(RESULTS_DIR)/5_place.def
}

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
