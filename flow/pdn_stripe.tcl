source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS_DIR)/3_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows: Metal1 rails under TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the stock grid does not reach an sram. its supply pins run along its
# short sides on Metal4, so an unturned sram gets Metal5 straps across
# them, and a turned one, whose pins then lie across the TopMetal1 straps,
# is joined to those straps directly. the grid's halo is a rail narrower
# than the rows' cut, because a rail that touches the halo at the edge of
# a cut gets no via up
set grid_halo [expr {$sram_halo - $rail_width}]
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MX MY R180} -halo $grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -halo $grid_halo -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
