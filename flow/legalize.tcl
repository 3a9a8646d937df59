# Legal placement of the cells that a repair added or resized, around the cells that it left alone

# masters: the master of each instance before the repair, by instance name. Cells with the same master as before stay
# locked during legal placement, so that only new and resized cells move. If some new or resized cell then finds no
# free site, the cells within 10 um of any new or resized cell are freed for a second try; in run flow_d four
# resized flops found none, and freeing every cell then moved enough of them to send 3,424 nets into the ECO's
# incremental route. Returns the new and resized cells.
proc legalize_changed {block masters} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  if {[catch {detailed_placement}]} {
    # Changed cells by 50 um squares, so that each locked cell looks only at the squares around it
    set reach [expr {10 * $dbu}]
    set square [expr {50 * $dbu}]
    set squares [dict create]
    foreach other $changed {
      set near [$other getBBox]
      dict lappend squares "[expr {[$near xMin] / $square}] [expr {[$near yMin] / $square}]" \
        [list [$near xMin] [$near yMin] [$near xMax] [$near yMax]]
    }
    set freed 0
    foreach inst $locked {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      set hit 0
      for {set column [expr {$x0 / $square - 1}]} {$column <= $x1 / $square && !$hit} {incr column} {
        for {set row [expr {$y0 / $square - 1}]} {$row <= $y1 / $square && !$hit} {incr row} {
          if {![dict exists $squares "$column $row"]} {
            continue
          }
          foreach near [dict get $squares "$column $row"] {
            lassign $near nx0 ny0 nx1 ny1
            if {$x0 <= $nx1 && $nx0 <= $x1 && $y0 <= $ny1 && $ny0 <= $y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    puts "Legal placement failed with the unchanged cells locked; $freed cells within 10 um of a changed one are freed"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}
