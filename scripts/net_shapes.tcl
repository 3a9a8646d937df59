# Connectivity of named nets by their routed shapes
#
# For each net in NETS (space-separated names), the routed wire is read back from the database and every pin of the
# net must be joined to the driver through the wire's segments and vias. It stands in for the extraction on nets whose
# extracted parasitics leave a load out (signoff/pending, parasitics). Points are joined where wire segments on one
# layer meet or where one segment's end lies on another's centre line, and by each via between its two layers; a pin
# is joined where a point on one of its layers lies inside one of its shapes. The router's patch rectangles are left
# out, which can only part what they would join. A wire code that the script does not know stops it.
#
# Environment: DB, the database; NETS, the nets; SKIP_PATH (optional), the index of one path of the first net to
# leave out, to see the check fail on a net that it cuts.

read_db $::env(DB)
set block [ord::get_db_block]
set skip_path [expr {[info exists ::env(SKIP_PATH)] ? $::env(SKIP_PATH) : -1}]

# Union-find over node names
proc find {node} {
  global parent
  while {[dict get $parent $node] ne $node} {
    set node [dict get $parent $node]
  }
  return $node
}
proc add {node} {
  global parent
  if {![dict exists $parent $node]} {
    dict set parent $node $node
  }
}
proc join_nodes {a b} {
  global parent
  add $a
  add $b
  set ra [find $a]
  set rb [find $b]
  if {$ra ne $rb} {
    dict set parent $ra $rb
  }
}

# Pin shapes of an instance pin, in database units: {layer xmin ymin xmax ymax} for each box
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} {
        continue
      }
      set a [$box xMin]
      set b [$box yMin]
      set c [$box xMax]
      set d [$box yMax]
      switch $orient {
        R0 { set r [list $a $b $c $d] }
        MX { set r [list $a [expr {$height - $d}] $c [expr {$height - $b}]] }
        MY { set r [list [expr {$width - $c}] $b [expr {$width - $a}] $d] }
        R180 { set r [list [expr {$width - $c}] [expr {$height - $d}] [expr {$width - $a}] [expr {$height - $b}]] }
        default { error "instance [$inst getName] has orientation $orient, which the script does not handle" }
      }
      lassign $r a b c d
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] \
        [expr {$y0 + $d}]]
    }
  }
  return $boxes
}

set codes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set failed 0
set first 1
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wire"
  }
  set parent [dict create]
  set segments {}
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path -1
  set layer ""
  set last ""
  while 1 {
    set code [lindex $codes [$decoder next]]
    switch $code {
      PATH {
        incr path
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        set node "$layer,$x,$y"
        if {!($first && $path == $skip_path)} {
          add $node
          lappend points [list $layer $x $y]
          if {$last ne ""} {
            join_nodes $last $node
            lappend segments [list $layer {*}[lrange [split $last ,] 1 2] $x $y]
          }
        }
        set last $node
      }
      TECH_VIA {
        set via [$decoder getTechVia]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$last eq ""} {
          error "net $name: a via with no point before it"
        }
        lassign [split $last ,] from x y
        set other [expr {$from eq $bottom ? $top : $bottom}]
        set node "$other,$x,$y"
        if {!($first && $path == $skip_path)} {
          join_nodes $last $node
          lappend points [list $other $x $y]
        }
        set layer $other
        set last $node
      }
      RECT - RULE {
      }
      END_DECODE {
        break
      }
      default {
        error "net $name: wire code $code is not handled"
      }
    }
  }
  # An end of one segment on the centre line of another on the same layer
  foreach point $points {
    lassign $point layer x y
    foreach segment $segments {
      lassign $segment slayer x1 y1 x2 y2
      if {$slayer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2)
          && $y <= max($y1, $y2)} {
        join_nodes "$layer,$x,$y" "$slayer,$x1,$y1"
      }
    }
  }
  # Pins
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set joined ""
    foreach box [pin_boxes $iterm] {
      lassign $box blayer a b c d
      foreach point $points {
        lassign $point layer x y
        if {$layer eq $blayer && $x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set joined [find "$layer,$x,$y"]
          break
        }
      }
      if {$joined ne ""} {
        break
      }
    }
    lappend pins [list $pin [$iterm getIoType] $joined]
  }
  if {[$net getBTermCount]} {
    error "net $name has a port, which the script does not handle"
  }
  set root ""
  foreach pin $pins {
    if {[lindex $pin 1] eq "OUTPUT"} {
      set root [lindex $pin 2]
    }
  }
  set cut {}
  foreach pin $pins {
    lassign $pin pin_name io joined
    if {$joined eq "" || $joined ne $root} {
      lappend cut $pin_name
    }
  }
  if {$root eq "" || [llength $cut]} {
    puts "Net $name: [llength $cut] of [llength $pins] pins not joined to the driver by the wire: $cut"
    incr failed
  } else {
    puts "Net $name: all [llength $pins] pins joined to the driver by the wire ([expr {$path + 1}] paths)"
  }
  set first 0
}
puts "Nets cut in their wires: $failed of [llength $::env(NETS)]"
if {$failed} {
  exit 1
}
