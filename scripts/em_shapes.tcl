# Supply shapes of the database that openroad was given with -db, for scripts/em_check.py. Each line is
# NET KIND LAYER XMIN YMIN XMAX YMAX CUTS in database units: wires and via arrays of the special wiring, with the
# cut layer and cut count of each via, the supply pin shapes of the SRAMs, and the block's own supply pins (taps).

set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"

# Cuts of a via box, from its generated via's rows and columns or its via's cut shapes
proc via_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set boxes {}
  if {$via ne "NULL"} {
    set boxes [$via getBoxes]
  } elseif {[$sbox getTechVia] ne "NULL"} {
    set boxes [[$sbox getTechVia] getBoxes]
  }
  set cut_layer "none"
  set cuts 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
    }
  }
  return [list $cut_layer $cuts]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [via_cuts $sbox] cut_layer cuts
        puts $out "$net_name via $cut_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cuts"
      } else {
        puts $out "$net_name wire [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "$net_name tap [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # Pin shapes are placed by hand, since the Tcl binding of dbTransform cannot apply a Rect.
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x0 [$geometry xMin]
        set y0 [$geometry yMin]
        set x1 [$geometry xMax]
        set y1 [$geometry yMax]
        switch $orient {
          R0 {}
          MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
          MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
          R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          default {error "[$inst getName] has orientation $orient"}
        }
        puts $out "$net_name pin [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] 0"
      }
    }
  }
}
close $out
