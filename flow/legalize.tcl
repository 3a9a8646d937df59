# Legal placement of the cells that a repair added or resized, around the cells that it left alone

# Cells that overlap another cell or stand off the rows, as legal placement leaves the cells that it could not place
proc misplaced_cells {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] 1
  }
  set by_row [dict create]
  set misplaced [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      dict set misplaced $inst 1
      continue
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $by_row {
    set reach -1
    set previous ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {$x0 < $reach} {
        dict set misplaced $inst 1
        dict set misplaced $previous 1
      }
      if {$x1 > $reach} {
        set reach $x1
        set previous $inst
      }
    }
  }
  return [dict keys $misplaced]
}

# masters: the master of each instance before the repair, by instance name. Returns the new and resized cells.
# Legal placement runs in an openroad process of its own (flow/legalize_run.tcl) on the database as it stands, and
# the cells that it moved take their new places here, in the order of the block's instances. Run inside a stage
# after the global route and the repair, the placer gave different places from the same database from one run to
# the next; in a process that has just read the database it gives the same places each time (runs/grt_repeat.rst).
proc legalize_changed {block masters} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} {
      lappend changed $inst
    }
  }
  set dir build/flow/legalize
  file mkdir $dir
  file delete -force $dir/places.txt
  write_db $dir/in.odb
  set file [open $dir/masters.txt w]
  dict for {name master} $masters {
    puts $file [list $name $master]
  }
  close $file
  # The run's log goes into this stage's log; a failed run stops the stage.
  set log [exec [info nameofexecutable] -exit -no_init -threads 4 flow/legalize_run.tcl 2>@1]
  puts $log
  set file [open $dir/places.txt]
  set places [dict create]
  while {[gets $file line] >= 0} {
    lassign $line name x y orient status
    dict set places $name [list $x $y $orient $status]
  }
  close $file
  if {[dict size $places] != [llength [$block getInsts]]} {
    error "legal placement gave [dict size $places] places for [llength [$block getInsts]] instances"
  }
  set moved 0
  foreach inst [$block getInsts] {
    lassign [dict get $places [$inst getName]] x y orient status
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
      incr moved
    }
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }
  puts "Cells moved by legal placement, taken from its own process: $moved"
  return $changed
}

# Legal placement in the running process. Cells with the same master as before stay locked, so that only new and
# resized cells move. Where some of them find no free site, the locked cells within 10 um of those, then within
# 30 um, are freed for another try, and only if that fails too every locked cell within 10 um of any new or resized
# cell. That last way freed 32,097 cells in run flow_o, and setup at global route went from the repair's -0.528 ns
# to -2.955 ns. Returns the new and resized cells.
proc legalize_in_place {block masters} {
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
  set before [dict create]
  foreach inst $locked {
    dict set before $inst [$inst getLocation]
  }
  set placed [expr {![catch {detailed_placement}]}]
  foreach reach {10 30} {
    if {$placed} {
      break
    }
    set failed [misplaced_cells $block]
    set freed [free_near $block $locked $failed $reach]
    puts "Legal placement left [llength $failed] cells misplaced; $freed locked cells within $reach um of them are freed"
    set placed [expr {![catch {detailed_placement}]}]
  }
  if {!$placed} {
    set freed [free_near $block $locked $changed 10]
    puts "Legal placement failed again; $freed cells within 10 um of a changed one are freed"
    detailed_placement
  }
  set moved 0
  set farthest 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    lassign [dict get $before $inst] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "Unchanged cells moved by legal placement: %d, the farthest by %.1f um" $moved \
    [expr {double($farthest) / $dbu}]]
  return $changed
}

# Frees the locked cells within reach (um) of any of the given cells, and returns their count
proc free_near {block locked cells reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  # The given cells by 50 um squares, so that each locked cell looks only at the squares around it
  set square [expr {50 * $dbu}]
  set squares [dict create]
  foreach other $cells {
    set near [$other getBBox]
    dict lappend squares "[expr {[$near xMin] / $square}] [expr {[$near yMin] / $square}]" \
      [list [$near xMin] [$near yMin] [$near xMax] [$near yMax]]
  }
  set freed 0
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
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
  return $freed
}
