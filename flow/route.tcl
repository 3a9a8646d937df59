# Filler cells, detailed route and antenna repair

source flow/corners.tcl
read_db build/flow/grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Filler cells
# Plain fill cells only. The kit's decap cells break M1.b beside some cells, and fill placed before the
# detailed router is routed around cleanly.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
# The router stops after ten passes and writes its markers after every second pass, so that a run that
# converges slowly still saves a database. The ECO stage continues the repair from that database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set route_arguments [list -output_drc build/flow/route_drc.rpt -drc_report_iter_step 2 \
                       -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# A diode that the repair adds needs its net routed again, and each round costs another pass of the router.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file build/flow/route_antennas.rpt
puts "Antenna repair rounds after detailed route: $rounds"

# Router markers and open nets
# The router writes its remaining markers to the report, one "violation type" line each.
set report [open build/flow/route_drc.rpt]
set markers [regexp -all -line {^ *violation type:} [read $report]]
close $report
puts "Detailed route markers: $markers"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Signal nets without wires: $unrouted"

# Markers don't stop the flow here, because the sign-off's drc and lvs judge the GDS. Open nets do.
write_db build/flow/route.odb
if {$unrouted} {
  error "detailed route left $unrouted signal nets without wires"
}
