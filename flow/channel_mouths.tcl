# Rail vias at the mouths of dead-end channels
# Every net between a dead-end channel and the rest of the core leaves through the channel's mouth on Metal3 and
# Metal5. The TopMetal1 strap that crosses the mouth takes about 30 of its 616 west-east tracks with the landing
# pads of its rail via stacks (the TopVia1 pad alone is 6 by 1.26 um on Metal5), and with true TopMetal1 tracks
# the pixel channel's global route overflowed by 5 to 10 tracks in exactly that gcell column (trials K1 and K2).
# So the strap keeps its TopVia2 arrays but drops its stacks down to the rails inside the channel. The mouth is the
# channel's last 90 um, two straps: with 45 um (one strap) the pixel channel of run flow_l overflowed by 8 tracks,
# one a gcell, in the gcell column of the next strap in, the VSS strap at x 738.9 to 744.9 um, whose 12 stacks in
# the channel were left. Those rails are fed by the same rail's straps 90 um to either side of the mouth. Channels
# are looked for up to 180 um high, as before. Sourced by the grid stage after pdngen.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set mouth_depth [expr {round(90 * $dbu)}]
set channel_height [expr {round(180 * $dbu)}]
set edge_reach [expr {$halo + round(25 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# Dead-end channels
# Two SRAMs of the same width, one above the other with rows between their halos, make a channel. It is a dead end
# when one of its ends lies at the core edge, and its mouth is then the other end.
set mouths {}
foreach lower $srams {
  set low_box [$lower getBBox]
  foreach upper $srams {
    set up_box [$upper getBBox]
    if {[$low_box xMin] != [$up_box xMin] || [$low_box xMax] != [$up_box xMax]} {
      continue
    }
    set gap [expr {[$up_box yMin] - [$low_box yMax]}]
    if {$gap <= 2 * $halo || $gap > $channel_height} {
      continue
    }
    set west_closed [expr {[$low_box xMin] - [$core xMin] <= $edge_reach}]
    set east_closed [expr {[$core xMax] - [$low_box xMax] <= $edge_reach}]
    if {$west_closed == $east_closed} {
      continue
    }
    if {$west_closed} {
      set x_low [expr {[$low_box xMax] - $mouth_depth}]
      set x_high [$low_box xMax]
    } else {
      set x_low [$low_box xMin]
      set x_high [expr {[$low_box xMin] + $mouth_depth}]
    }
    lappend mouths [list [$lower getName] [$upper getName] $x_low [$low_box yMax] $x_high [$up_box yMin]]
  }
}

# Stacks inside each mouth
# A stack is every via from Metal1 up to TopMetal1 whose centre lies in the mouth. TopVia2 arrays stay.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set removed 0
foreach mouth $mouths {
  lassign $mouth lower_name upper_name x_low y_low x_high y_high
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getTopLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x >= $x_low && $x <= $x_high && $y > $y_low && $y < $y_high} {
          odb::dbSBox_destroy $wire
          incr count
        }
      }
    }
  }
  puts [format "Channel between %s and %s: mouth x %.1f to %.1f um, %d rail vias removed" $lower_name $upper_name \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] $count]
  incr removed $count
}
if {![llength $mouths]} {
  error "No dead-end channel found between the SRAMs"
}
