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
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, which Metal5 straps cross and tie to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                                          RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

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
# Each tap is a TopMetal2 pin on the outermost strap of its rail, three along the north edge and two along the
# south edge, at the same x for both rails.
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
proc outermost_strap {net edge} {
  set chosen ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $::tap_layer || [$wire isVia]} {
        continue
      }
      if {$chosen eq "" || ($edge eq "north" && [$wire yMin] > [$chosen yMin])
          || ($edge eq "south" && [$wire yMin] < [$chosen yMin])} {
        set chosen $wire
      }
    }
  }
  return $chosen
}
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach {edge numerator denominator} {north 1 6 north 1 2 north 5 6 south 1 4 south 3 4} {
    set strap [outermost_strap $net $edge]
    set x [expr {round($die_width * $numerator / $denominator * $dbu / 10) * 10}]
    set half [expr {[$strap getDY] / 2}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tap_layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    $pin setPlacementStatus FIRM
    set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    dict lappend sources $net_name [format {["TopMetal2", %.3f, %.3f]} [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
    puts [format "Tap %s %s at x %.3f um (%d/%d of the width), y %.3f um, on a %.1f um strap" $net_name $edge \
      [expr {double($x) / $dbu}] $numerator $denominator [expr {double($y) / $dbu}] [expr {double([$strap getDY]) / $dbu}]]
  }
}

# Power sources for sign-off
set sources_file [open build/flow/power_sources.toml w]
puts $sources_file "\[power.sources\]"
dict for {net_name points} $sources {
  puts $sources_file "$net_name = \[[join $points {, }]\]"
}
close $sources_file
puts "Supply taps written to build/flow/power_sources.toml"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db build/flow/pdn.odb
