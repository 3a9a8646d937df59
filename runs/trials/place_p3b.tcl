# Trial copy of the placement stage (flow/place.tcl at commit a4b088d with the column region and pair buffers)
# used for trial P3b of runs/column_crossings.rst. Not part of the flow; it failed at global route.

# Global placement, repair and legal placement

source flow/corners.tcl
read_db build/flow/pdn.odb
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Routing layers
# The placer's congestion model gets only the platform's light capacity reduction. The heavier per-layer
# reductions that speed up routing made it inflate the spine's cells towards 90% density, which cost 0.1 ns of
# slack, so they are left to the routing stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# Channel regions
# The six run buffers rb0 to rb5 stand in one column on the west side, in pairs that face a channel, and they all
# share the write data, the BIST signals and the consumers of their read data. Placed freely, that shared logic
# spread over the three channels, so that about 550 nets joined two or more of them across the SRAMs. Their wires
# crossed the column on TopMetal1 and dropped through the pin bands of rb2 and rb3, where run route_first left
# 1,806 of its 2,031 router markers. The global placement therefore keeps in the column only the pairs' collars and
# the cells that serve one pair alone, and places every other cell outside the column, so that each channel carries only its own SRAMs' nets, west
# to east. One region for the whole column serves all three pairs, since each member's loads hold it at its own
# pair; with one region for each pair, the timing-driven placement stopped (RSZ-2008). The region holds only for
# the global placement: repair and clock buffers are placed where their nets need them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc sram_box {index} {
  return [[[ord::get_db_block] findInst u_rb$index.u_sram] getBBox]
}
set column_east 0
foreach index {0 1 2 3 4 5} {
  set column_east [expr {max($column_east, [[sram_box $index] xMax])}]
}
set column_east [expr {$column_east + int([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $column_east [$core yMax]
set group [odb::dbGroup_create $region west_column]

# Seeds: the collars' cells, and each west SRAM as a load of its pair
set pair_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_rb([0-5])\.} $name -> index]} {
    dict set pair_of $name [expr {$index / 2}]
  }
}
# A cell joins a pair when every load of its outputs belongs to that pair, or when every driver of its inputs
# belongs to it and so does one of its loads, as in a counter's carry chain that also feeds other logic. A
# cell that reads several pairs, such as the consumers of the read data, stays outside. Each cell that joins
# puts its neighbours back on the list.
proc pair_set {names} {
  set pairs {}
  foreach name $names {
    if {[dict exists $::pair_of $name]} {
      set pair [dict get $::pair_of $name]
    } else {
      set pair none
    }
    if {$pair ni $pairs} {
      lappend pairs $pair
    }
  }
  return $pairs
}
proc neighbours {inst} {
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend loads "port"
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
          lappend drivers [[$driver getInst] getName]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend drivers "port"
      }
    }
  }
  return [list $loads $drivers]
}
set work {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed] && ![dict exists $pair_of [$inst getName]]} {
    lappend work $inst
  }
}
while {[llength $work]} {
  set next {}
  foreach inst $work {
    set name [$inst getName]
    if {[dict exists $pair_of $name]} {
      continue
    }
    lassign [neighbours $inst] loads drivers
    if {![llength $loads]} {
      continue
    }
    set load_pairs [pair_set $loads]
    set driver_pairs [pair_set $drivers]
    set pair none
    if {[llength $load_pairs] == 1 && $load_pairs ne "none"} {
      set pair $load_pairs
    } elseif {[llength $driver_pairs] == 1 && $driver_pairs ne "none" && $driver_pairs in $load_pairs} {
      set pair $driver_pairs
    }
    if {$pair ne "none"} {
      dict set pair_of $name $pair
      foreach neighbour [concat $loads $drivers] {
        if {$neighbour ne "port"} {
          lappend next [$block findInst $neighbour]
        }
      }
    }
  }
  set work $next
}
set halo_dbu [expr {int([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set channel_y [list [expr {([[sram_box 0] yMin] + [[sram_box 1] yMax]) / 2}] \
                 [expr {([[sram_box 2] yMin] + [[sram_box 3] yMax]) / 2}] \
                 [expr {([[sram_box 4] yMin] + [[sram_box 5] yMax]) / 2}]]
set north_split [expr {([[sram_box 1] yMin] + [[sram_box 2] yMax]) / 2}]
set south_split [expr {([[sram_box 3] yMin] + [[sram_box 4] yMax]) / 2}]
proc pair_at {y} {
  if {$y > $::north_split} {
    return 0
  } elseif {$y > $::south_split} {
    return 1
  }
  return 2
}
# One buffer for each pair on nets that reach several pairs
# The write data and the BIST signals go to every pair. Buffered along the shortest tree, such a net ran north
# to south over the column. Each pair's loads get a buffer of their own at the east end of the pair's channel,
# so that the net runs north to south outside the column and west along each channel. This is done before the
# global placement, whose timing-driven repair would otherwise buffer these nets along the column.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set mouth_x [expr {[[sram_box 0] xMax] - int(30 * $dbu)}]
set split_nets 0
set pair_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set loads_by_pair [dict create]
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $pair_of $name]} {
      dict lappend loads_by_pair [dict get $pair_of $name] $iterm
    }
  }
  if {!$driven && ![llength [$net getBTerms]]} {
    continue
  }
  if {[dict size $loads_by_pair] < 2} {
    continue
  }
  incr split_nets
  dict for {pair iterms} $loads_by_pair {
    set buffer [odb::dbInst_create $block $buffer_master pair_buffer_$pair_buffers]
    set pair_net [odb::dbNet_create $block pair_net_$pair_buffers]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $pair_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pair_net
    $buffer setLocation $mouth_x [lindex $channel_y $pair]
    $buffer setPlacementStatus PLACED
    dict set pair_of [$buffer getName] $pair
    incr pair_buffers
  }
}
puts "Nets that reach several pairs: $split_nets, given $pair_buffers pair buffers"

set counts {0 0 0}
dict for {name pair} $pair_of {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  $group addInst $inst
  lset counts $pair [expr {[lindex $counts $pair] + 1}]
}
puts "Cells kept with the pairs of the west column, north to south: [join $counts {, }]"

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Each pair's cells into its own channel
# The one region lets a member settle in another pair's channel. Such a member moves to its own pair's channel
# at the same x; the legal placement below takes it from there.
# The timing-driven placement's repair may have removed some of them.
set moved 0
dict for {name pair} $pair_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[pair_at $y] != $pair} {
    $inst setLocation $x [lindex $channel_y $pair]
    incr moved
  }
}
puts "Cells moved into their own pair's channel: $moved"


# Scan chains
source flow/stitch.tcl

# Repair
estimate_parasitics -placement
repair_design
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

write_db build/flow/place.odb

# Picture
# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow/place.png
puts "Picture written to build/flow/place.png"
