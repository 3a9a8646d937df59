# Trial copy of the floorplan check for the rows floorplan (runs/floorplan_rows.rst), with the items for open core
# in front of each pin band and for nets that must pass an SRAM. Not part of the flow, which keeps the column.
#
# Floorplan and scan targets, held against the database that openroad was given with -db and the flow settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets
# The outline may miss 53% by the rounding of the die to the grid and the rows to the core. Scan flops and repair
# buffers then add area, which at placement may take the figure up to 72%. A routed database also holds the clock
# trees, hold buffers, diodes and ECO cells, budgeted at 5%, 2% and 1% of the free area in the plan.
set utilization_target 53.0
set utilization_tolerance 0.5
set placed_utilization_limit 72.0
set routed_utilization_limit 80.0
set halo_target 20.0
set channel_target 110.0
set fifo_channel_target 165.0
set chain_target 8
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Planned places
# Three run buffers along the north edge with their pins down, two at the ends of the south edge with their pins
# up and the label tables beside the west one, two run buffers back to back in the middle, the line buffers as a
# facing pair at the west edge and the FIFO pair at the east edge.
set orientations {u_rb0 R0 u_rb1 R0 u_rb2 R0 u_rb3 MX u_rb4 MX u_rb5 MX u_rb6 R0
                  u_lt1 MX u_lt0 MX u_lb1 R0 u_lb0 MX u_rf_hi R0 u_rf_lo MX}
set north_row {u_rb0 u_rb1 u_rb2}
set south_row {u_rb3 u_lt1 u_lt0 u_rb4}
set facing_pairs {u_lb1 u_lb0 u_rf_hi u_rf_lo}
set middle_pair {u_rb5 u_rb6}
set middle_gap_target 40.0

# Open core in front of each pin band, and nets that must pass an SRAM
# A run buffer's pins face at least 300 um of open core, so no other SRAM stands in front of its band. A facing
# pair shares its channel, so its members face each other at the channel width. The shared nets reach every band
# by design, so some nets join bands on two sides of an SRAM; the plan bounds them at 400.
set open_depth_target 300.0
set crossing_limit 400

# Flow settings
check {$::env(FREE_AREA_UTILIZATION) == $utilization_target} \
  "flow sizes the outline for $::env(FREE_AREA_UTILIZATION)% of the free area (target $utilization_target%)"
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
check {$halo_x == $halo_target && $halo_y == $halo_target} "flow keeps halos of $halo_x by $halo_y um"
check {$::env(MACRO_CHANNEL) == $channel_target} "flow channel setting is $::env(MACRO_CHANNEL) um"
check {$::env(SCAN_CHAINS) == $chain_target} "flow builds $::env(SCAN_CHAINS) scan chains"
set tech_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend tech_layers [$layer getName]
  }
}
check {$tech_layers eq $routing_layers} "routing layers are [join $tech_layers {, }]"
set top_index [lsearch -exact $routing_layers TopMetal2]
set max_index [lsearch -exact $routing_layers $::env(MAX_ROUTING_LAYER)]
set min_index [lsearch -exact $routing_layers $::env(MIN_ROUTING_LAYER)]
check {$min_index >= 0 && $max_index >= $min_index && $max_index <= $top_index} \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), at most TopMetal2"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($die_ratio - 1.5) < 0.001} [format "die %.2f x %.2f um is 3:2 (%.4f)" [microns [$die dx]] \
  [microns [$die dy]] $die_ratio]

# SRAMs by wrapper instance
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^(u_[a-z_]+[0-9]*)[./]u_sram$} [$inst getName] -> wrapper]} {
      dict set macros $wrapper $inst
    } else {
      check 0 "macro [$inst getName] is not a wrapper's u_sram"
    }
  }
}
set run_count [llength [lsearch -all -regexp [dict keys $macros] {^u_rb[0-9]+$}]]
check {[dict size $macros] == 13 && $run_count == 7} \
  "[dict size $macros] SRAMs found, $run_count of them run buffers (planned 13 and 7, window depth 6)"

# Utilisation of the free area
set blocked_area 0.0
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set blocked_area [expr {$blocked_area + ([microns [$box getDX]] + 2 * $halo_target) *
                                          ([microns [$box getDY]] + 2 * $halo_target)}]
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $blocked_area}]
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$synthesized eq "NULL"} {
  check 0 "the floorplan recorded the synthesized cell area"
} else {
  set outline_utilization [expr {100 * [$synthesized getValue] / $free_area}]
  check {abs($outline_utilization - $utilization_target) <= $utilization_tolerance} \
    [format "synthesized cells use %.2f%% of the free area %.0f um2 (target %.0f%% +- %.1f)" \
      $outline_utilization $free_area $utilization_target $utilization_tolerance]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The stage is told by the database: routed signal wires mean the final database.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage_limit [expr {$routed ? $routed_utilization_limit : $placed_utilization_limit}]
set stage_name [expr {$routed ? "routed" : "placed"}]
set placed_utilization [expr {100 * $placed_area / $free_area}]
check {$placed_utilization >= $utilization_target - $utilization_tolerance && $placed_utilization <= $stage_limit} \
  [format "%s cells use %.2f%% of the free area (at most %.0f%% on a %s database)" $stage_name $placed_utilization \
    $stage_limit $stage_name]

# Orientation and rows
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
proc edge_of {wrapper side} {
  set box [[dict get $::macros $wrapper] getBBox]
  return [microns [$box $side]]
}
proc near {value target} {
  return [expr {abs($value - $target) < 0.49}]
}
dict for {wrapper orientation} $orientations {
  if {![dict exists $macros $wrapper]} {
    check 0 "$wrapper.u_sram is missing"
    continue
  }
  set inst [dict get $macros $wrapper]
  check {[$inst getOrient] eq $orientation && [$inst isFixed]} \
    "$wrapper.u_sram is fixed in [$inst getOrient] (planned $orientation)"
}
foreach wrapper $north_row {
  check {[near [edge_of $wrapper yMax] [expr {$core_top - $halo_target}]]} "$wrapper.u_sram stands in the north row"
}
foreach wrapper $south_row {
  check {[near [edge_of $wrapper yMin] [expr {$core_bottom + $halo_target}]]} "$wrapper.u_sram stands in the south row"
}
check {[near [edge_of u_rb0 xMin] [expr {$core_left + $halo_target}]] &&
       [near [edge_of u_rb2 xMax] [expr {$core_right - $halo_target}]]} "the north row spans the core"
check {[near [edge_of u_rb3 xMin] [expr {$core_left + $halo_target}]] &&
       [near [edge_of u_rb4 xMax] [expr {$core_right - $halo_target}]]} "the south row's run buffers stand at the core's corners"
check {[near [edge_of u_lt1 xMin] [expr {[edge_of u_rb3 xMax] + 2 * $halo_target}]] &&
       [near [edge_of u_lt0 xMin] [expr {[edge_of u_lt1 xMax] + 2 * $halo_target}]]} \
  "the label tables stand in the south row beside u_rb3"
check {[near [edge_of u_lb0 xMin] [expr {$core_left + $halo_target}]] &&
       [near [edge_of u_rf_lo xMax] [expr {$core_right - $halo_target}]]} \
  "the line buffers stand at the west edge and the FIFO at the east edge"

# Facing pairs and the middle pair
foreach {upper lower} $facing_pairs {
  set gap [expr {[edge_of $upper yMin] - [edge_of $lower yMax]}]
  set target [expr {$upper eq "u_rf_hi" ? $fifo_channel_target : $channel_target}]
  check {abs($gap - $target) < 0.006 && [edge_of $upper xMin] == [edge_of $lower xMin]} \
    [format "%s faces %s across a %.2f um channel (target %.0f um)" $upper $lower $gap $target]
}
lassign $middle_pair upper lower
set gap [expr {[edge_of $upper yMin] - [edge_of $lower yMax]}]
check {abs($gap - $middle_gap_target) < 0.006 && [edge_of $upper xMin] == [edge_of $lower xMin]} \
  [format "%s stands back to back over %s, %.2f um apart (target %.0f um)" $upper $lower $gap $middle_gap_target]

# Open core in front of each pin band
# The depth runs from the pin edge to the nearest other SRAM or the core edge across the band's width.
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box yMin]
    set depth [expr {$edge - [$core yMin]}]
  } else {
    set edge [$box yMax]
    set depth [expr {[$core yMax] - $edge}]
  }
  set partner ""
  dict for {other other_inst} $macros {
    set other_box [$other_inst getBBox]
    if {$other eq $wrapper || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [$other_box yMax] <= $edge} {
      set distance [expr {$edge - [$other_box yMax]}]
    } elseif {[$inst getOrient] ne "R0" && [$other_box yMin] >= $edge} {
      set distance [expr {[$other_box yMin] - $edge}]
    } else {
      continue
    }
    if {$distance < $depth} {
      set depth $distance
      set partner $other
    }
  }
  set depth [microns $depth]
  set index [lsearch -exact $facing_pairs $wrapper]
  if {$index >= 0} {
    set mate [lindex $facing_pairs [expr {$index ^ 1}]]
    set target [expr {$wrapper in {u_rf_hi u_rf_lo} ? $fifo_channel_target : $channel_target}]
    check {$partner eq $mate && abs($depth - $target) < 0.006} \
      [format "%s's pins face its partner %s across %.2f um" $wrapper $mate $depth]
  } else {
    set facing [expr {$partner eq "" ? "the core edge" : $partner}]
    check {$depth >= $open_depth_target} \
      [format "%s's pins face %.2f um of open core up to %s (at least %.0f um)" $wrapper $depth $facing \
        $open_depth_target]
  }
}

# Nets that must pass an SRAM
# Each SRAM's pin band has a zone in front of it, 80 um deep or up to the next SRAM, and a facing pair shares its
# channel as one zone. A net crosses when it has pins in two zones whose centres no L-shaped path joins without
# running through an SRAM, as between two channels of one column or the two sides of a back-to-back pair.
set sram_boxes {}
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set zone_depth [expr {round(80 * $dbu)}]
set zones [dict create]
set zone_of_wrapper [dict create]
dict for {wrapper inst} $macros {
  set index [lsearch -exact $facing_pairs $wrapper]
  set box [$inst getBBox]
  if {$index >= 0} {
    set upper [lindex $facing_pairs [expr {$index & ~1}]]
    set lower [lindex $facing_pairs [expr {$index | 1}]]
    set upper_box [[dict get $macros $upper] getBBox]
    set lower_box [[dict get $macros $lower] getBBox]
    set zone_name "$upper/$lower"
    dict set zones $zone_name [list [$box xMin] [$lower_box yMax] [$box xMax] [$upper_box yMin]]
  } elseif {[$inst getOrient] eq "R0"} {
    set zone_name $wrapper
    dict set zones $zone_name [list [$box xMin] [expr {[$box yMin] - $zone_depth}] [$box xMax] [$box yMin]]
  } else {
    set zone_name $wrapper
    dict set zones $zone_name [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $zone_depth}]]
  }
  dict set zone_of_wrapper $wrapper $zone_name
}
# A zone ends at the next SRAM in front of it.
dict for {zone_name rectangle} $zones {
  lassign $rectangle x0 y0 x1 y1
  foreach box $sram_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      if {$by0 >= ($y0 + $y1) / 2} {
        set y1 $by0
      } else {
        set y0 $by1
      }
    }
  }
  dict set zones $zone_name [list $x0 $y0 $x1 $y1]
}
proc segment_blocked {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $::sram_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$right > $bx0 && $left < $bx1 && $high > $by0 && $low < $by1} {
      return 1
    }
  }
  return 0
}
proc zone_centre {zone_name} {
  lassign [dict get $::zones $zone_name] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set separated [dict create]
foreach first [dict keys $zones] {
  lassign [zone_centre $first] xa ya
  foreach second [dict keys $zones] {
    lassign [zone_centre $second] xb yb
    set blocked [expr {([segment_blocked $xa $ya $xb $ya] || [segment_blocked $xb $ya $xb $yb]) &&
                       ([segment_blocked $xa $ya $xa $yb] || [segment_blocked $xa $yb $xb $yb])}]
    dict set separated $first $second $blocked
  }
}
proc zone_at {x y} {
  dict for {zone_name rectangle} $::zones {
    lassign $rectangle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $zone_name
    }
  }
  return ""
}
set crossing_nets {}
set crossing_pairs [dict create]
set shared_roots 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set touched {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^(u_[a-z_]+[0-9]*)[./]u_sram$} [$inst getName] -> wrapper
      set zone_name [dict get $zone_of_wrapper $wrapper]
    } else {
      set box [$iterm getBBox]
      set zone_name [zone_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$zone_name ne "" && $zone_name ni $touched} {
      lappend touched $zone_name
    }
  }
  set crosses 0
  foreach first $touched {
    foreach second $touched {
      if {[dict get $separated $first $second]} {
        set crosses 1
        if {$first < $second} {
          dict incr crossing_pairs "$first $second"
        }
      }
    }
  }
  if {$crosses} {
    lappend crossing_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[string match shared_buffer_* [[$iterm getInst] getName]]} {
        incr shared_roots
        break
      }
    }
  }
}
set pair_counts {}
dict for {pair count} $crossing_pairs {
  lappend pair_counts [list $pair $count]
}
puts "      $shared_roots of them feed the SRAM wrappers' own buffers on the shared nets"
foreach entry [lrange [lsort -integer -decreasing -index 1 $pair_counts] 0 5] {
  puts [format "      %4d nets join zones %s" [lindex $entry 1] [join [lindex $entry 0] " and "]]
}
set detail [expr {[llength $crossing_nets] ? ", among them [join [lrange $crossing_nets 0 4] {, }]" : ""}]
check {[llength $crossing_nets] <= $crossing_limit} \
  "[llength $crossing_nets] signal nets must pass an SRAM (at most $crossing_limit)$detail"

# Halos
set halo_dbu [expr {round($halo_target * $dbu)}]
set intruders 0
set macro_boxes {}
dict for {wrapper inst} $macros {
  set halo [$inst getHalo]
  check {$halo ne "NULL" && [$halo xMin] == $halo_dbu && [$halo yMin] == $halo_dbu && [$halo xMax] == $halo_dbu &&
         [$halo yMax] == $halo_dbu} "$wrapper.u_sram keeps a $halo_target um halo"
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $macro_boxes {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders standard cells stand inside an SRAM halo"
set macro_list [dict values $macros]
set overlaps 0
for {set i 0} {$i < [llength $macro_list]} {incr i} {
  set box_i [[lindex $macro_list $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
    set box_j [[lindex $macro_list $j] getBBox]
    set apart_x [expr {max([$box_i xMin] - [$box_j xMax], [$box_j xMin] - [$box_i xMax])}]
    set apart_y [expr {max([$box_i yMin] - [$box_j yMax], [$box_j yMin] - [$box_i yMax])}]
    if {max($apart_x, $apart_y) < 2 * $halo_dbu - 1} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "$overlaps pairs of SRAMs stand closer than two halos"

# Pins by edge
set pixel_low [edge_of u_lb0 yMax]
set pixel_high [edge_of u_lb1 yMin]
set defect_low [edge_of u_rf_lo yMax]
set defect_high [edge_of u_rf_hi yMin]
set south_left [edge_of u_lt0 xMax]
set south_right [edge_of u_rb4 xMin]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $routing_layers $layer] > $top_index} {
        lappend misplaced "$name on $layer"
      }
      if {[string match pix_* $name]} {
        set planned [expr {[$box xMin] == [$die xMin] && $y > $pixel_low && $y < $pixel_high}]
      } elseif {[string match dfx_* $name]} {
        set planned [expr {[$box xMax] == [$die xMax] && $y > $defect_low && $y < $defect_high}]
      } else {
        set planned [expr {[$box yMin] == [$die yMin] && $x > $south_left && $x < $south_right}]
      }
      if {!$planned} {
        lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y]
      }
    }
  }
}
set detail [expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]
check {[llength $misplaced] == 0} \
  "$signal_pins signal pins on their planned edges (pixel west, defect east, the rest south)$detail"

# Supply taps
# Each rail has five TopMetal2 pins that reach the die edge, three north and two south, each within 45 um of its
# planned place (1/6, 1/2 and 5/6 of the width north, 1/4 and 3/4 south). A chip stripe that lands on a tap
# comes in from the edge, so the tap's path from its pin to the edge may cross no shape of the other rail.
set die_width [microns [$die dx]]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set tap_layer [$tech findLayer TopMetal2]
set planned_taps {north 1 6 north 1 2 north 5 6 south 1 4 south 3 4}
set tap_xs {}
foreach {net_name other_name} {VDD VSS VSS VDD} {
  set taps {}
  set crossed {}
  set bterm [$block findBTerm $net_name]
  set other_shapes {}
  foreach swire [[$block findNet $other_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $tap_layer} {
        lappend other_shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
        set at_edge [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        lappend taps [list [expr {$north ? "north" : "south"}] [microns $x] [[$box getTechLayer] getName] $at_edge]
        lappend tap_xs [microns $x]
        if {$north} {
          set path [list [$box xMin] [$box yMin] [$box xMax] [$die yMax]]
        } else {
          set path [list [$box xMin] [$die yMin] [$box xMax] [$box yMax]]
        }
        lassign $path px0 py0 px1 py1
        foreach shape $other_shapes {
          lassign $shape sx0 sy0 sx1 sy1
          if {$sx1 > $px0 && $sx0 < $px1 && $sy1 > $py0 && $sy0 < $py1} {
            lappend crossed [format "%.3f" [microns $x]]
            break
          }
        }
      }
    }
  }
  set matched 0
  foreach {edge numerator denominator} $planned_taps {
    set target [expr {$die_width * $numerator / $denominator}]
    foreach tap $taps {
      lassign $tap tap_edge tap_x layer at_edge
      if {$tap_edge eq $edge && abs($tap_x - $target) <= 45.0 && $layer eq "TopMetal2" && $at_edge} {
        incr matched
        break
      }
    }
  }
  check {[llength $taps] == 5 && $matched == 5} \
    "$net_name has [llength $taps] taps, $matched of them TopMetal2 pins at the die edge at their planned places"
  set detail [expr {[llength $crossed] ? " (taps at x [join $crossed {, }])" : ""}]
  check {[llength $crossed] == 0} \
    "[llength $crossed] $net_name taps cross a TopMetal2 shape of $other_name on the way to the edge$detail"
}
check {[llength [lsort -unique -real $tap_xs]] == [llength $tap_xs]} "no VDD tap shares its place with a VSS tap"

# Wires
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [lsearch -exact $routing_layers [[$wire getTechLayer] getName]] > $top_index} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "$high_wires wires above TopMetal2"

# Scan chains
# A chain is traced from scan_in through buffers, delay cells and lockup latches, flop to flop by the scan data
# input, until it reaches scan_out.
proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
proc is_passing {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dll)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc next_stages {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_passing $inst] && $pin in {A D}} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set length 0
  set stages [next_stages [$bterm getNet]]
  while {[llength $stages] == 1 && [lindex $stages 0 0] eq "flop"} {
    incr length
    set stages [next_stages [output_net [lindex $stages 0 1]]]
    if {$length > $scan_flops} {
      break
    }
  }
  if {$stages ne [list [list port "scan_out\[$chain\]"]]} {
    lappend broken "chain $chain stops after $length flops"
  }
  lappend lengths $length
  incr chained $length
}
set detail [expr {[llength $broken] ? ": [join $broken {, }]" : ""}]
check {[llength $broken] == 0} "$chain_target chains run from scan_in to scan_out$detail"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= 1} "chain lengths [join $lengths { }] are balanced to one flop"
}
check {$chained == $scan_flops && $scan_flops > 0} "$chained of $scan_flops scan flops are on a chain"

if {$failures} {
  error "$failures floorplan or scan targets missed"
}
puts "All floorplan and scan targets met"
