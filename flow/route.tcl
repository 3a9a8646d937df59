# Filler cells and detailed route

source flow/corners.tcl
read_db build/flow/grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Filler cells
# Plain fill cells only. The kit's decap cells break M1.b beside some cells, and fill placed before the
# detailed router is routed around cleanly.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
# The router stops after eight passes and writes its markers after every second pass, so that a run that
# converges slowly still saves a database. Passes 8 to 10 of the first full run took 30 minutes for 18% fewer
# markers. The ECO stage repairs antennas and continues the repair from this database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
detailed_route -output_drc build/flow/route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 7 -verbose 1
write_db build/flow/route.odb

# Router markers, antennas and open nets
# Markers don't stop the flow here, because the sign-off's drc and lvs judge the GDS. Open nets do.
set report [open build/flow/route_drc.rpt]
set markers [regexp -all -line {^ *violation type:} [read $report]]
close $report
puts "Detailed route markers: $markers"
check_antennas -report_file build/flow/route_antennas.rpt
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
if {$unrouted} {
  error "detailed route left $unrouted signal nets without wires"
}
