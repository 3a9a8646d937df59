# One driver for each SRAM wrapper on the nets that several wrappers share
# The write data, address and BIST nets reach every run buffer. Global placement grows one buffer tree over all
# of them, and its branches then run from one pin band to the next. Here such a tree is taken out, and each
# wrapper gets one buffer of its own in front of its SRAM's pin band, driven from the tree's root. Sourced by the
# placement stage after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Wrappers and their pin bands
# A wrapper's cells are named after it, and its SRAM is u_sram inside. The pins lie along the SRAM's bottom edge,
# which is its top edge in MX.
set wrapper_pattern {^(u_(?:rb[0-9]+|lb[0-9]|lt[0-9]|rf_hi|rf_lo))[./]}
set anchors [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $wrapper_pattern [$inst getName] -> wrapper]} {
    error "SRAM [$inst getName] belongs to no wrapper"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch [$inst getOrient] {
    R0 {set y [expr {[$box yMin] - $halo - 4 * $dbu}]}
    MX {set y [expr {[$box yMax] + $halo}]}
    default {error "[$inst getName] stands in [$inst getOrient]; its pin band is not known"}
  }
  dict set anchors $wrapper [list $x $y]
}

proc wrapper_of {inst} {
  if {[regexp $::wrapper_pattern [$inst getName] -> wrapper] && [dict exists $::anchors $wrapper]} {
    return $wrapper
  }
  return ""
}

proc is_placement_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match place* [$inst getName]]}]
}

# Leaves of a tree: the loads reached through placement buffers only
proc tree_leaves {net buffers_var} {
  upvar $buffers_var buffers
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_placement_buffer $inst]} {
      lappend buffers $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[tree_leaves $out buffers]
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Shared trees
# A tree's root net is driven by a port or by a cell other than a placement buffer or a tie cell.
set trees {}
set tree_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
    continue
  }
  if {$driver ne "NULL" && ([is_placement_buffer $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]])} {
    continue
  }
  set buffers {}
  set by_wrapper [dict create]
  foreach iterm [tree_leaves $net buffers] {
    set wrapper [wrapper_of [$iterm getInst]]
    if {$wrapper ne ""} {
      dict lappend by_wrapper $wrapper $iterm
    }
  }
  if {[dict size $by_wrapper] < 2} {
    continue
  }
  lappend trees $by_wrapper
  foreach buffer $buffers {
    lappend tree_buffers [$buffer getName]
  }
}

# The resizer takes the trees' buffers out, so that the timing graph follows. Every leaf is then on its root net.
if {[llength $tree_buffers]} {
  remove_buffers {*}$tree_buffers
}

# One buffer for each wrapper on each shared net
# A tree whose leaves do not all come back to one net is left as the resizer put it together again.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout_limit 8
set count 0
set group_count 0
set kept 0
foreach by_wrapper $trees {
  set roots {}
  dict for {wrapper iterms} $by_wrapper {
    foreach iterm $iterms {
      if {[$iterm getNet] ni $roots} {
        lappend roots [$iterm getNet]
      }
    }
  }
  if {[llength $roots] != 1} {
    incr kept
    continue
  }
  dict for {wrapper iterms} $by_wrapper {
    set buffer [odb::dbInst_create $block $buffer_master shared_buffer_$count]
    set branch [odb::dbNet_create $block shared_net_$count]
    [$buffer findITerm A] connect [lindex $roots 0]
    [$buffer findITerm X] connect $branch
    lassign [dict get $anchors $wrapper] anchor_x anchor_y
    $buffer setLocation $anchor_x $anchor_y
    $buffer setPlacementStatus PLACED
    if {[llength $iterms] <= $fanout_limit} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
    } else {
      # A BIST data bit reaches every other data pin of an SRAM (32 of a 64-bit one). The repair does not split
      # such a net by fanout, and its wire repeaters drove 15 pins each (run flow_f), so the pins along the band
      # get a buffer for each group of at most eight.
      set placed {}
      foreach iterm $iterms {
        lappend placed [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
      set placed [lsort -integer -index 0 $placed]
      set groups [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
      set size [expr {([llength $placed] + $groups - 1) / $groups}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set group_buffer [odb::dbInst_create $block $buffer_master shared_buffer_${count}_$group]
        set group_net [odb::dbNet_create $block shared_net_${count}_$group]
        set x_sum 0
        foreach member $members {
          lassign $member x iterm
          incr x_sum $x
          $iterm disconnect
          $iterm connect $group_net
        }
        [$group_buffer findITerm A] connect $branch
        [$group_buffer findITerm X] connect $group_net
        $group_buffer setLocation [expr {$x_sum / [llength $members]}] $anchor_y
        $group_buffer setPlacementStatus PLACED
        incr group_count
      }
    }
    incr count
  }
}
puts [format "Shared nets: %d reach several SRAM wrappers; %d placement buffers removed, %d wrapper buffers added" \
  [llength $trees] [llength $tree_buffers] $count]
puts "Group buffers on wrapper nets with over $fanout_limit pins: $group_count"
puts "Shared nets left as rebuilt, since their leaves came back on several nets: $kept"
