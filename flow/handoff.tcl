# Hand-off views of one corner: Liberty, SPEF and SDC, and at the typical corner the LEF abstract and netlist
# Each corner is written in an openroad session of its own. With several corners loaded, a timing model takes
# the slow corner's clock-to-output delays into the fast view.

set corner $::env(HANDOFF_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db build/flow/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is built, so the clocks are propagated and the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir build/handoff
write_spef build/handoff/bowline_wgc_$corner.spef
read_spef build/handoff/bowline_wgc_$corner.spef
write_timing_model -library_name bowline_wgc_$corner build/handoff/bowline_wgc_$corner.lib

if {$corner eq "typical"} {
  write_sdc -no_timestamp build/handoff/bowline_wgc.sdc
  write_abstract_lef -bloat_occupied_layers build/handoff/bowline_wgc.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} build/handoff/bowline_wgc.v
}
