# Extracted slack of the 400 worst endpoints of a routed database (DB, SPEF_SLOW) against the placement estimate
# with the platform's wire RC, written to cmp.txt; run through diag.mk from the checkout
source flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast [string map {_slow _fast} $::env(SPEF_SLOW)]
puts "EXTRACTED"
report_worst_slack -max
report_tns
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set ex {}
foreach p $paths { dict set ex [get_full_name [get_property $p endpoint]] [get_property $p slack] }
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -format full_clock_expanded > worst_extracted.rpt
estimate_parasitics -placement
puts "PLACEMENT ESTIMATE"
report_worst_slack -max
report_tns
set out [open cmp.txt w]
foreach {ep s} $ex {
  set pin [get_pins -quiet $ep]
  if {$pin eq ""} { set pin [get_ports -quiet $ep] }
  set e [get_property $pin slack_max]
  puts $out [format "%-60s %8.3f %8.3f" $ep $s $e]
}
close $out
report_checks -path_delay max -corner slow -to [lindex [dict keys $ex] 0] -fields {slew cap input_pins fanout} -format full_clock_expanded > worst_estimated.rpt
