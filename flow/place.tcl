# Global placement, repair and legal placement

source flow/corners.tcl
read_db build/flow/pdn.odb
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Repair limits
# Repairs keep data slews to 1 ns, 40% of the kit's 2.5 ns, because a net that routing later lengthens must
# still meet the limit. The smallest buffer stays out of repair, since it ended up driving long nets.
set repair_slew_margin 60
set repair_cap_margin 20
set_dont_use sg13g2_buf_1

# Routing layers
# The placer's congestion model gets only the platform's light capacity reduction. The heavier per-layer
# reductions that speed up routing made it inflate the spine's cells towards 90% density, which cost 0.1 ns of
# slack, so they are left to the routing stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# Density of the two hot regions
# In runs flow_d and flow_e the router left most of its markers in two windows: the pixel channel between rb2
# and rb3 with its mouth (x 250 to 750, y 750 to 1,000 um: 493 of flow_e's 1,094) and the rows under rb6's pin
# band (x 2,000 to 2,250, y 1,250 to 1,500 um: 295, of them 214 on Metal2, where the cells' pins are reached).
# On flow_e's databases the cells filled 75% and 71% of the rows there after placement and 81% and 80% after
# the clock tree (u_link.u_alias and its gated trees under rb6), where the global placer's target was 73% to
# 75% over the whole free area. A partial blockage lets the global placer use 80% of each window's sites, so
# that it packs them to about 80% of its target. The detailed placer takes any blockage that is not soft as
# fully blocked, and a soft one can't carry a density, so the blockages are removed after global placement.
set dense_windows {
  pixel_channel {250 797 800 887}
  line_channel  {800 797 1500 887}
  under_rb6     {1990 1290 2260 1440}
}
set window_blockages {}
foreach {name window} $dense_windows {
  lappend window_blockages [create_blockage -region $window -max_density 80]
}

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
foreach blockage $window_blockages {
  odb::dbBlockage_destroy $blockage
}

# Shared SRAM nets
source flow/shared_nets.tcl

# Scan chains
source flow/stitch.tcl

# Port buffers
# Every input and output port meets one buffer at its pin, so the block's port timing does not depend on where
# the logic behind the port is placed. They go in after stitching, which connects the scan ports. The resizer
# puts each buffer at its pin, and the clock ports are left to the tree.
buffer_ports -inputs -outputs

# Repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 100
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Supply pins
# check_power_grid looks only at what is on the supply nets, so a cell whose supply pin is on no net, or on the
# other rail, is caught here.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net or on the wrong rail"
}

# Results at the slow corner
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
set worst [sta::worst_slack_scene [sta::find_scene slow] max]
set total [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
puts [format "Worst setup slack at the slow corner: %.3f ns" [sta::time_sta_ui $worst]]
puts [format "Total negative setup slack at the slow corner: %.3f ns" [sta::time_sta_ui $total]]
report_design_area
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}

# Utilisation of the free area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set blocked_area 0.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set blocked_area [expr {$blocked_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilisation of the free area after placement: %.1f%% (%.0f um2 of cells in %.0f um2)" \
  [expr {100 * $cell_area / ($core_area - $blocked_area)}] $cell_area [expr {$core_area - $blocked_area}]]

# Density of the hot windows: cell area over row area, cells counted by their centre
foreach {name window} $dense_windows {
  lassign $window x0 y0 x1 y1
  set window_cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set window_cells [expr {$window_cells + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set window_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax] / double($dbu), $x1) - max([$box xMin] / double($dbu), $x0)}]
    set dy [expr {min([$box yMax] / double($dbu), $y1) - max([$box yMin] / double($dbu), $y0)}]
    if {$dx > 0 && $dy > 0} {
      set window_rows [expr {$window_rows + $dx * $dy}]
    }
  }
  puts [format "Utilisation of window %s: %.1f%% of its rows" $name [expr {100 * $window_cells / $window_rows}]]
}

write_db build/flow/place.odb

# Picture
# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow/place.png
puts "Picture written to build/flow/place.png"
