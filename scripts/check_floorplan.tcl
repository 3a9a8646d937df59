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
# The outline was sized at RTL freeze for 53%, missed only by the rounding of the die to the grid and the rows to
# the core, and it stays fixed, so a later RTL may fill more of it but never less. Scan flops and repair buffers
# then add area, which at placement may take the figure up to 72%.
set die_target {2524.92 1683.28}
set utilization_target 53.0
set utilization_tolerance 0.5
set placed_utilization_limit 72.0
set routed_utilization_limit 80.0
set halo_target 20.0
set channel_target 130.0
set fifo_channel_target 195.0
set chain_target 8
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Run buffers stand at even indices in R0 and odd ones in MX, six in the west column and the rest in the east.
set orientations {u_rf_hi R0 u_rf_lo MX u_lt0 R0 u_lt1 R0 u_lb0 R0 u_lb1 MX}
set west_column {}
set east_column {u_rf_hi u_rf_lo}
set facing_pairs {u_rf_hi u_rf_lo u_lb0 u_lb1}
foreach inst [$block getInsts] {
  if {[regexp {^u_rb([0-9]+)[./]u_sram$} [$inst getName] -> index]} {
    dict set orientations u_rb$index [expr {$index % 2 ? "MX" : "R0"}]
    lappend [expr {$index < 6 ? "west_column" : "east_column"}] u_rb$index
  }
}
for {set index 0} {[dict exists $orientations u_rb[expr {$index + 1}]]} {incr index 2} {
  lappend facing_pairs u_rb$index u_rb[expr {$index + 1}]
}

# Flow settings
check {$::env(DIE_SIZE) eq $die_target} "flow keeps the die at $::env(DIE_SIZE) um (RTL freeze: $die_target um)"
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
lassign $die_target die_width die_height
check {abs([microns [$die dx]] - $die_width) < 0.005 && abs([microns [$die dy]] - $die_height) < 0.005} \
  [format "die %.2f x %.2f um is the outline of RTL freeze" [microns [$die dx]] [microns [$die dy]]]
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
set run_count [expr {[llength $west_column] + [llength $east_column] - 2}]
check {[dict size $macros] == $run_count + 6 && $run_count >= 7 && $run_count <= 10} \
  "[dict size $macros] SRAMs found, $run_count of them run buffers (window depth [expr {$run_count - 1}])"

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
  check {$outline_utilization >= $utilization_target - $utilization_tolerance} \
    [format "synthesized cells use %.2f%% of the free area %.0f um2 (at least %.0f%% - %.1f)" \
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

# Orientation and columns
set west_edge [expr {[microns [$core xMin]] + $halo_target}]
set east_edge [expr {[microns [$core xMax]] - $halo_target}]
dict for {wrapper orientation} $orientations {
  if {![dict exists $macros $wrapper]} {
    check 0 "$wrapper.u_sram is missing"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  check {[$inst getOrient] eq $orientation && [$inst isFixed]} \
    "$wrapper.u_sram is fixed in [$inst getOrient] (planned $orientation)"
  if {$wrapper in $west_column} {
    set offset [expr {[microns [$box xMin]] - $west_edge}]
    check {$offset > -0.001 && $offset < 0.48} "$wrapper.u_sram stands in the west column"
  } elseif {$wrapper in $east_column} {
    set offset [expr {$east_edge - [microns [$box xMax]]}]
    check {$offset > -0.001 && $offset < 0.48} "$wrapper.u_sram stands in the east column"
  } else {
    check {[microns [$box xMin]] > $west_edge + 784 && [microns [$box xMax]] < $east_edge - 784} \
      "$wrapper.u_sram stands in the spine"
  }
}

# Facing pairs
foreach {upper lower} $facing_pairs {
  if {![dict exists $macros $upper] || ![dict exists $macros $lower]} {
    continue
  }
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  set gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  set target [expr {$upper eq "u_rf_hi" ? $fifo_channel_target : $channel_target}]
  check {abs($gap - $target) < 0.006 && [$upper_box xMin] == [$lower_box xMin]} \
    [format "%s faces %s across a %.2f um channel (target %.0f um)" $upper $lower $gap $target]
}

# The FIFO pair closes the south end of the east column, so nothing lies beyond it.
if {[dict exists $macros u_rf_lo]} {
  set fifo_bottom [microns [[[dict get $macros u_rf_lo] getBBox] yMin]]
  check {abs($fifo_bottom - [microns [$core yMin]] - $halo_target) < 0.006} \
    [format "u_rf_lo stands %.2f um above the core's south edge (target %.0f um)" \
      [expr {$fifo_bottom - [microns [$core yMin]]}] $halo_target]
}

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
    if {max($apart_x, $apart_y) < 2 * $halo_dbu} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "$overlaps pairs of SRAMs stand closer than two halos"

# Pins by edge
set pixel_low [microns [[[dict get $macros u_rb3] getBBox] yMax]]
set pixel_high [microns [[[dict get $macros u_rb2] getBBox] yMin]]
set defect_low [microns [[[dict get $macros u_rf_lo] getBBox] yMax]]
set defect_high [microns [[[dict get $macros u_rf_hi] getBBox] yMin]]
set spine_left [microns [[[dict get $macros u_rb0] getBBox] xMax]]
set spine_right [microns [[[dict get $macros u_rb6] getBBox] xMin]]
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
        set planned [expr {[$box yMin] == [$die yMin] && $x > $spine_left && $x < $spine_right}]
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
