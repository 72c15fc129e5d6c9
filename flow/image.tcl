read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_place.def

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
