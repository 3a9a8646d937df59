# Placement-estimate slack on a routed database with a given signal wire RC (LAYER_RC = capacitance resistance),
# per endpoint of CMP_IN (endpoint, extracted slack), written to CMP_OUT; run through diag.mk from the checkout
source flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
lassign $::env(LAYER_RC) c r
set_wire_rc -signal -capacitance $c -resistance $r

estimate_parasitics -placement
puts "ESTIMATE $::env(LAYER_RC)"
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap} -format full_clock_expanded > $::env(CMP_OUT).rpt
set f [open $::env(CMP_IN)]
set out [open $::env(CMP_OUT) w]
while {[gets $f line] >= 0} {
  lassign $line ep s e
  set pin [get_pins -quiet $ep]
  if {$pin eq ""} { continue }
  puts $out [format "%-60s %8.3f %8.3f" $ep $s [get_property $pin slack_max]]
}
close $out
