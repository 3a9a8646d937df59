# Final database, DEF, netlist and picture

source flow/corners.tcl
read_db build/flow/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set block [ord::get_db_block]

global_connect
check_placement -verbose

# Nets named after ports
source flow/port_nets.tcl

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Final views
# They are written ahead of extraction, which drops the router's patches from the database in memory.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} build/flow/final.v

# Timing on the router's wires
# The extraction here is OpenROAD's own and only a preview. Sign-off extracts the layout again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/flow/final.spef
read_spef build/flow/final.spef
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts [format "Worst %s slack at the %s corner: %.3f ns, total negative %.3f ns" $check $scene \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow/final.png
puts "Picture written to build/flow/final.png"
