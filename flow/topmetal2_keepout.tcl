# TopMetal2 keep-outs beside the supply
# Signal wires on TopMetal2 must stand 5 um from a strap wider than 5 um where they run beside it for over 50 um
# (TM2.bR in the kit's deck). run route_first left 66 such markers, so every TopMetal2 supply shape gets a routing
# obstruction 3 um wider on each side. A wire at the layer's 2 um spacing from it then clears the rule.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_layer [[ord::get_db_tech] findLayer TopMetal2]
set keepout_margin [expr {round(3.0 * $dbu)}]
set keepouts 0
proc keep_out {shape} {
  odb::dbObstruction_create $::block $::keepout_layer \
    [expr {[$shape xMin] - $::keepout_margin}] [expr {[$shape yMin] - $::keepout_margin}] \
    [expr {[$shape xMax] + $::keepout_margin}] [expr {[$shape yMax] + $::keepout_margin}]
  incr ::keepouts
}

# Straps, bridges and tap pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $keepout_layer} {
        keep_out $wire
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $keepout_layer} {
          keep_out $box
        }
      }
    }
  }
}
if {!$keepouts} {
  error "no TopMetal2 supply shape found for the keep-outs"
}
puts "TopMetal2 keep-outs: $keepouts"
