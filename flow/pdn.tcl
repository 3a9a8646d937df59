# Power grid with five supply taps per rail

read_db build/flow/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Core grid
set strap_width 6.0
set strap_pitch 90.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set tap_width 12.0
set tap_spacing [expr {$strap_pitch / 2 - $tap_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {fmod($core_width - 2 * $strap_width - $strap_spacing, $strap_pitch) / 2}]

# TopMetal2 straps
# Every west-east strap is as wide as a tap strap, so a tap can land on the outermost strap of its rail at any x
# and each strap carries a tap's 25 mA at 1.25 times load within 70% of the LEF limit (11.2 mA/um).
set straps [expr {int(($core_height - $tap_width) / ($strap_pitch / 2)) + 1}]
set tap_offset [expr {($core_height - ($straps - 1) * $strap_pitch / 2 - $tap_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing -pitch $strap_pitch \
  -offset $tap_offset -number_of_straps [expr {($straps + 1) / 2}]
# The via stacks from the rails up to TopMetal1 are three cuts wide. Across the full 6 um of a strap their landing
# pads on Metal2 to Metal5 closed about 12 vertical tracks of Metal2 and Metal4 under every strap, and three cuts
# gave global route 9% more Metal2 and Metal4 tracks (trial G2). A stack carries at most the current of the two rail
# segments beside it; at the worst rail current of run signoff_eco (38.2% of 70% of Metal1's limit at 1.25 times
# the load) that is about 20% of Via1's limit for each of three cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, which Metal5 straps cross and tie to TopMetal1.
# Metal5 is the only west-east signal layer over an SRAM, so the straps come one every 20 um (a 40 um pitch per
# rail). At twice that density global route had 49,000 fewer Metal5 tracks, and its first pass on the same clock
# tree overflowed by 171 tracks against 120 (trial C5 against G1).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                                          RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
source flow/channel_mouths.tcl

# Halos
# The halos go onto the SRAM instances for the placer and the DEF only now, because pdngen keeps its vias out of
# an instance's halo and would leave the rail along each halo's edge without a via for hundreds of microns.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Supply taps
# Each tap is a TopMetal2 pin from its rail's outermost strap to the die edge, three along the north edge and two
# along the south edge. A chip stripe meets the block only at the edge, so a tap whose path to the edge crosses a
# strap of the other rail gets that strap cut at the crossing, and the strap's halves are joined under the cut
# by TopMetal1. Each tap stands over a TopMetal1 strap of the other rail, so that the rails' taps lie 45 um
# apart and a bridge lies on its own rail's TopMetal1 strap, clear of the other rail's.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set tech [ord::get_db_tech]
set tap_layer [$tech findLayer TopMetal2]
set bridge_layer [$tech findLayer TopMetal1]
set tap_half [expr {round($tap_width * $dbu / 2)}]
set cut_half [expr {$tap_half + round(10 * $dbu)}]
set bridge_overlap [expr {round(10 * $dbu)}]

proc straps_of {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend found $wire
      }
    }
  }
  return $found
}

proc outermost_strap {net edge} {
  set chosen ""
  foreach wire [straps_of $net $::tap_layer] {
    if {$chosen eq "" || ($edge eq "north" && [$wire yMin] > [$chosen yMin])
        || ($edge eq "south" && [$wire yMin] < [$chosen yMin])} {
      set chosen $wire
    }
  }
  return $chosen
}

# Centre of the TopMetal1 core strap of a net nearest to x; the SRAM grid's narrow TopMetal1 pieces do not count.
proc nearest_strap_x {net x} {
  set best ""
  foreach wire [straps_of $net $::bridge_layer] {
    if {[$wire getDX] < round(5 * $::dbu)} {
      continue
    }
    set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

# The TopVia2 array of a net where its TopMetal1 and TopMetal2 straps cross, reused for the bridges
proc strap_via {net} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL"} {
        set via [$wire getBlockVia]
        if {[$via getTopLayer] eq $::tap_layer && [$wire getDX] >= round(5 * $::dbu)} {
          return $via
        }
      }
    }
  }
  error "[$net getName] has no TopVia2 array on its straps"
}

# Cut a strap around x and join its halves by a TopMetal1 bridge with a TopVia2 array at each end
proc cut_strap {strap x} {
  set swire [$strap getSWire]
  set net [$swire getNet]
  set low [expr {$x - $::cut_half}]
  set high [expr {$x + $::cut_half}]
  set y_low [$strap yMin]
  set y_high [$strap yMax]
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire xMax] > $low && [$wire xMin] < $high && [$wire yMax] > $y_low && [$wire yMin] < $y_high} {
      set via [$wire getBlockVia]
      if {$via ne "NULL" && [$via getTopLayer] eq $::tap_layer} {
        odb::dbSBox_destroy $wire
      }
    }
  }
  set x_low [$strap xMin]
  set x_high [$strap xMax]
  set type [$strap getWireShapeType]
  odb::dbSBox_destroy $strap
  odb::dbSBox_create $swire $::tap_layer $x_low $y_low $low $y_high $type
  odb::dbSBox_create $swire $::tap_layer $high $y_low $x_high $y_high $type
  odb::dbSBox_create $swire $::bridge_layer [expr {$low - $::bridge_overlap}] $y_low \
    [expr {$high + $::bridge_overlap}] $y_high $type
  set via [strap_via $net]
  set y [expr {($y_low + $y_high) / 2}]
  foreach via_x [list [expr {$low - $::bridge_overlap / 2}] [expr {$high + $::bridge_overlap / 2}]] {
    odb::dbSBox_create $swire $via $via_x $y $type
  }
}

# Outermost straps before any tap is added, since a tap's own shape lies further out
set taps {north 1 6 north 1 2 north 5 6 south 1 4 south 3 4}
set outermost [dict create]
foreach net_name {VDD VSS} {
  foreach edge {north south} {
    set strap [outermost_strap [$block findNet $net_name] $edge]
    dict set outermost $net_name $edge [list [$strap yMin] [$strap yMax] [$strap getSWire]]
  }
}

foreach {net_name other_name} {VDD VSS VSS VDD} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach {edge numerator denominator} $taps {
    set nominal [expr {round($die_width * $numerator / $denominator * $dbu)}]
    set x [nearest_strap_x $other $nominal]
    lassign [dict get $outermost $net_name $edge] strap_low strap_high swire
    if {$edge eq "north"} {
      set low $strap_high
      set high [$die yMax]
    } else {
      set low [$die yMin]
      set high $strap_low
    }
    set cuts 0
    foreach crossing [straps_of $other $tap_layer] {
      if {[$crossing yMax] > $low && [$crossing yMin] < $high && [$crossing xMin] < $x && [$crossing xMax] > $x} {
        cut_strap $crossing $x
        incr cuts
      }
    }
    odb::dbSBox_create $swire $tap_layer [expr {$x - $tap_half}] $low [expr {$x + $tap_half}] $high STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tap_layer [expr {$x - $tap_half}] [expr {min($low, $strap_low)}] \
      [expr {$x + $tap_half}] [expr {max($high, $strap_high)}]
    $pin setPlacementStatus FIRM
    puts [format "Tap %s %s at x %.3f um (%d/%d of the width is %.3f), %.1f um wide, %d strap of %s cut" \
      $net_name $edge [expr {double($x) / $dbu}] $numerator $denominator [expr {double($nominal) / $dbu}] \
      $tap_width $cuts $other_name]
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
source flow/topmetal2_keepout.tcl

write_db build/flow/pdn.odb
