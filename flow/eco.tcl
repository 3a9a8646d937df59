# Timing and router-marker repair on the routed database

source flow/corners.tcl
read_db build/flow/route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_slack {when} {
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts [format "%s: worst %s slack at the %s corner %.3f ns, total negative %.3f ns" $when $check $scene \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
}

proc worst_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# A net's pins with their cells' masters and places, to find the nets that a repair touched
proc connection_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                   [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  return [lsort $key]
}

# Parasitics extracted from the routed database
read_spef build/flow/route.spef
report_slack "Routed"

# Router markers left by the route stage
set report [open build/flow/route_drc.rpt]
set markers [regexp -all -line {^ *violation type:} [read $report]]
close $report
puts "Router markers before the ECO: $markers"

set setup_miss [expr {[worst_slack slow max] < 0}]
set hold_miss [expr {[worst_slack slow min] < 0 || [worst_slack fast min] < 0}]
set antennas [check_antennas]
if {!$setup_miss && !$hold_miss && !$markers && !$antennas} {
  puts "Nothing to repair"
  write_db build/flow/eco.odb
  return
}

# Timing repair
# Routed nets around the hot spots came out much longer than global route had them, so slew and capacitance
# are repaired first. Cells that the repair leaves as they are stay locked while the new and resized cells are
# legalized, so that only the touched nets need new wires. Those nets lose their old wires and are routed again.
if {$setup_miss || $hold_miss} {
  set keys [dict create]
  foreach net [signal_nets] {
    dict set keys [$net getName] [connection_key $net]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  if {$setup_miss} {
    repair_timing -setup -repair_tns 100
  }
  repair_timing -hold -hold_margin 0.05

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $keys $name] || [dict get $keys $name] ne [connection_key $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "Nets routed again after timing repair: $touched"
  global_route -end_incremental -allow_congestion
  check_placement -verbose
}

# Detailed route
# The router keeps the existing wires and works on the markers and on nets without wires. The fill stays out
# until the antennas are repaired, because the diodes need free sites, and the database is saved as soon as
# the router stops.
if {!$setup_miss && !$hold_miss} {
  remove_fillers
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set route_arguments [list -output_drc build/flow/eco_drc.rpt -drc_report_iter_step 2 -droute_end_iter 7 -verbose 1]
detailed_route {*}$route_arguments
write_db build/flow/eco_routed.odb

# Antennas
# One round only: each round repeats the router's passes over the whole design (22 minutes on 12 threads for
# the ECO route of run route_first). Nets still over the ratio stay in eco_antennas.rpt. The diodes' nets are
# routed again with congestion allowed, as in the global-route stage: without it the global router marked the
# guides congested and the detailed router refused them (DRT-0352), which stopped make signoff at commit a4b088d.
set rounds 0
while {[check_antennas] && $rounds < 1} {
  repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file build/flow/eco_antennas.rpt
puts "Antenna repair rounds in the ECO: $rounds"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# What is left
set report [open build/flow/eco_drc.rpt]
set markers [regexp -all -line {^ *violation type:} [read $report]]
close $report
puts "Router markers after the ECO: $markers"
set unrouted 0
foreach net [signal_nets] {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Signal nets without wires: $unrouted"

write_db build/flow/eco.odb
if {$unrouted} {
  error "the ECO left $unrouted signal nets without wires"
}
