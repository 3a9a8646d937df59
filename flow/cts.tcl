# Clock trees, SRAM clocks on the register tree, the AXI tree balanced to the core tree, repair after the tree

source flow/corners.tcl
read_db build/flow/place.odb
set constraints constraints/flow.sdc
read_sdc $constraints
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair limits as in placement: data slews to 1 ns, no sg13g2_buf_1
set repair_slew_margin 60
set repair_cap_margin 20
set_dont_use sg13g2_buf_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# SRAM clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, which it does not balance against the flops.
# We take every SRAM clock pin off its clock net here and give each SRAM a leaf of the register tree afterwards,
# so that an SRAM is clocked with the registers at its pins and the hold at its inputs stays within reach.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTermCount] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {$port in {clk s_axil_aclk}} {
      lappend sram_clock_pins [list $iterm $port]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Clock trees
# The kit's Liberty allows a fanout of 8, clock nets included, so no leaf drives more than 8 sinks. The 12 um wide
# sg13g2_buf_16 serves only at the root, because as a leaf buffer it crowded the channels past what legal placement
# could resolve. Dummy loads are left out because they would be cells without a function. Non-default rules are
# left off, because repair after the tree can stop with ODB-0445 on them.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4

# Nets and buffers of each tree
# The walk goes down from the clock port through buffers, and through clock gates only when asked to. A leaf is
# a net that clocks a register.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc clock_tree {port through_gates} {
  set leaves {}
  set buffers {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        if {$through_gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[string match sg13g2_*df* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return [dict create leaves $leaves buffers $buffers]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc loads_of {net} {
  return [expr {[$net getITermCount] - ([net_driver $net] ne "NULL")}]
}

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own beside its clock pins. It hangs on the branch net that feeds the nearest
# leaf buffer with room for one more load, so the SRAM sits at the depth of the registers around it. Hanging the
# pins on an existing leaf instead left wires of 200 um, which put the SRAMs 0.75 ns behind their input registers
# at global route.
set fanout_limit 8
set leaf_buffers {}
foreach net [dict get [clock_tree clk 0] leaves] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend leaf_buffers [$driver getInst]
  }
}
set sram_pins [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm port
  if {$port ne "clk"} {
    error "[[$iterm getInst] getName] is clocked by $port, which has no SRAM buffers"
  }
  dict lappend sram_pins [$iterm getInst] $iterm
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set longest 0.0
dict for {sram iterms} $sram_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set best "NULL"
  set best_distance 0
  foreach leaf $leaf_buffers {
    set branch [[$leaf findITerm A] getNet]
    if {[loads_of $branch] >= $fanout_limit} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no branch of the clk tree has room for a buffer of [$sram getName]"
  }
  regsub {[./\\]u_sram$} [$sram getName] {} wrapper
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$wrapper]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$wrapper]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set longest [expr {max($longest, double($best_distance) / $dbu)}]
}
puts [format "SRAM clock buffers: %d, for %d clock pins, the farthest %.0f um from its nearest leaf buffer" \
  [dict size $sram_pins] [llength $sram_clock_pins] $longest]

# Local buffers for far registers
# The tree builder leaves some branch nets that reach a few registers several hundred microns from their buffer,
# such as the register file's read data and the lanes' tail registers. At 450 um and more their clock pins saw
# 180 to 260 ps at the typical corner before routing, against 150 ps. Registers more than 200 um from the driver
# of their clock net are grouped within 80 um and each group gets a buffer beside it, so that the long wire drives
# a buffer input and no register's clock pin. Buffers, clock gates and SRAMs keep their places in the tree, since
# a buffer on a trunk net shifts a whole subtree.
proc far_loads {net limit registers_only} {
  # Loads of a clock net, as {iterm x y}, more than limit from the net's driver: only registers if registers_only,
  # else every load, an SRAM by its pin
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {$registers_only && ([regexp {^sg13g2_(buf|inv|slgcp)} [$master getName]] || [$master isBlock])} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far [list $iterm $x $y]
    }
  }
  return $far
}
proc group_loads {loads reach} {
  # Loads as {iterm x y}, in groups within reach of each group's first load
  set groups {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    lappend groups $group
  }
  return $groups
}
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
set local_master [[ord::get_db] findMaster sg13g2_buf_4]
set far_limit [expr {200 * $dbu}]
set group_reach [expr {80 * $dbu}]
set local_buffers 0
set far_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set far [far_loads $net $far_limit 1]
  if {![llength $far]} {
    continue
  }
  incr far_nets
  foreach group [group_loads $far $group_reach] {
    lassign [group_centre $group] centre_x centre_y
    set buffer [odb::dbInst_create $block $local_master clkbuf_local_$local_buffers]
    set local_net [odb::dbNet_create $block clknet_local_$local_buffers]
    $local_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $local_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    incr local_buffers
  }
}
puts "Local clock buffers: $local_buffers, on $far_nets clock nets with registers over 200 um from their driver"

# Clock gates beside their trees
# The tree builder leaves a clock gate where placement put it and may start the gate's own tree far from it. In
# run flow_d the gate of the crossbar's second group stood 473 um from the root buffer of its tree, and the
# gate's output, a sg13g2_slgcp_1, drove 324 fF at a 2.05 ns slew once routed; that one net made the worst
# hold path of the sign-off (-1.536 ns at the slow corner). A gate whose output net reaches a single buffer more
# than 50 um away moves beside that buffer, so that the weak gate drives a short net and the buffer the long
# one. Its enable then travels further, which is data and is repaired below.
set gate_reach [expr {50 * $dbu}]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [loads_of $net] != 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load [$iterm getInst]
    }
  }
  if {![is_buffer $load]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$load getLocation] load_x load_y
  set distance [expr {abs($gate_x - $load_x) + abs($gate_y - $load_y)}]
  if {$distance <= $gate_reach} {
    continue
  }
  puts [format "Clock gate %s moved %.0f um to its tree's root buffer %s" [$inst getName] \
    [expr {double($distance) / $dbu}] [$load getName]]
  $inst setLocation $load_x $load_y
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "Clock gates moved beside their trees: $gates_moved"

# Fanout of the tree's buffers
# The tree builder can leave a branch point with more loads than the Liberty's fanout limit of 8: in run flow_e
# the root buffer of the report writer's gated tree drove 17 buffers, which the sign-off's fanout check counts
# (repair after the tree leaves clock nets alone). Such a net's loads are split by halving their box along its
# longer side until no group has more than 8, and each group gets a buffer of the driver's kind at its centre.
# Every load then sits one buffer deeper, so the branches stay balanced against each other.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}
set split_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [loads_of $net] <= $fanout_limit} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![is_buffer [$driver getInst]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_loads $loads $fanout_limit]
  if {[llength $groups] > $fanout_limit} {
    error "clock net [$net getName] has [llength $loads] loads, more than one level of buffers can take"
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split_buffers]
    set split_net [odb::dbNet_create $block clknet_split_$split_buffers]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "Clock nets over the fanout limit split: $split_nets, with $split_buffers buffers"

# Repeaters on long clock wires
# The tree builder can hang loads of one net on both sides of an SRAM. In run flow_n the sg13g2_buf_8 of crossbar
# 3's gated tree at y 813 um drove registers and local buffers in the pixel channel and a local buffer at y 318 um,
# across rb3 and rb4, and the routed net gave 178.61 ps of clock slew at the typical corner against 150 ps. Every
# load of a clock net, buffers and SRAMs included, that lies more than 250 um from its driver is grouped with the
# far loads within 80 um of it, and each group gets a string of sg13g2_buf_8 repeaters spaced evenly on the line
# from the driver to the group, one for each 250 um after the first. A repeater that would land on an SRAM or its
# halo goes to the nearest point outside them, so that legal placement finds a row beside it.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_reach [expr {250 * $dbu}]
set macro_boxes {}
set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 0] * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc off_macros {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 1}] $y [expr {$x - $x0}]] [list [expr {$x1 + 1}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 1}] [expr {$y - $y0}]] [list $x [expr {$y1 + 1}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}
set repeaters 0
set repeated_nets 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set far [far_loads $net $repeater_reach 0]
  if {![llength $far]} {
    continue
  }
  lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
  incr repeated_nets
  foreach group [group_loads $far $group_reach] {
    lassign [group_centre $group] group_x group_y
    set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
    set count [expr {max(1, int(ceil(double($distance) / $repeater_reach)) - 1)}]
    set from_net $net
    for {set i 1} {$i <= $count} {incr i} {
      set fraction [expr {double($i) / ($count + 1)}]
      lassign [off_macros [expr {int($driver_x + $fraction * ($group_x - $driver_x))}] \
        [expr {int($driver_y + $fraction * ($group_y - $driver_y))}] $macro_boxes] x y
      set buffer [odb::dbInst_create $block $repeater_master clkbuf_repeat_$repeaters]
      set repeat_net [odb::dbNet_create $block clknet_repeat_$repeaters]
      $repeat_net setSigType CLOCK
      [$buffer findITerm A] connect $from_net
      [$buffer findITerm X] connect $repeat_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set from_net $repeat_net
      incr repeaters
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $from_net
    }
  }
}
puts "Clock wire repeaters: $repeaters, on $repeated_nets clock nets with loads over 250 um from their driver"

# Legal placement of the tree
detailed_placement

# Constraints with the built tree
# With clock_tree_built set, the clocks are propagated and the port budgets count from the mean clock arrival
# at the registers, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# Interface registers of the two clocks
# These are the registers at either end of a path between clk and s_axil_aclk, in both directions.
proc interface_clock_pins {from to} {
  set pins {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {[llength $clock_pin] == 1} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}
proc mean_arrival {pins clock} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_name [get_property $pin clocks]] eq $clock} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [list [expr {$count ? $total / $count : 0.0}] $count]
}
set interface_pins [concat [interface_clock_pins s_axil_aclk clk] [interface_clock_pins clk s_axil_aclk]]

# AXI tree delayed to the core tree
# The AXI tree is much smaller and reaches its registers earlier. Buffers go in at its root, one at a time,
# until its mean late arrival at the interface registers is within half a buffer of the core clock's.
set axi_port_net [[$block findBTerm s_axil_aclk] getNet]
lassign [[[lindex [$axi_port_net getITerms] 0] getInst] getLocation] root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set buffer_delay 0.1
set delay_buffers 0
while {1} {
  lassign [mean_arrival $interface_pins clk] core_arrival core_count
  lassign [mean_arrival $interface_pins s_axil_aclk] axi_arrival axi_count
  puts [format "Interface arrivals: clk %.3f ns at %d registers, s_axil_aclk %.3f ns at %d registers" \
    $core_arrival $core_count $axi_arrival $axi_count]
  set gap [expr {$core_arrival - $axi_arrival}]
  if {$delay_buffers > 0} {
    set buffer_delay [expr {$previous_gap - $gap}]
  }
  if {$gap < $buffer_delay / 2 || $buffer_delay <= 0 || $delay_buffers >= 40} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$axi_port_net getName]] -location $root_location \
    -buffer_name s_axil_aclk_delay_$delay_buffers -net_name s_axil_aclk_delay_$delay_buffers
  incr delay_buffers
  set previous_gap $gap
}
puts [format "AXI clock delay buffers: %d, the core clock arrives %.3f ns after the AXI clock" $delay_buffers $gap]

# Repair after the tree
# Setup and hold are repaired at the slow and fast corners together. The hold margin of 0.05 ns is kept for the
# step from estimated to extracted parasitics.
proc instance_count {} {
  return [llength [$::block getInsts]]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set before_setup [instance_count]
repair_timing -setup -repair_tns 100 -verbose
set before_hold [instance_count]
repair_timing -hold -hold_margin 0.05 -verbose
set hold_buffers [expr {[instance_count] - $before_hold}]
puts "Cells added by setup repair: [expr {$before_hold - $before_setup}], by hold repair: $hold_buffers"

# Legal placement
# The hold buffers overfill the FIFO channel, and legal placement pushes some of its cells 200 um across an SRAM.
# A second round of repair mends the long wires that this leaves. The parasitics are estimated afresh first,
# because the repair does not see the moves of legal placement.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 100

# Strings of repair buffers
# The repairs leave rebuffer* cells in series on paths whose hold does not need them (flow/buffer_chains.tcl).
# Right after the hold repair there were none of five or more (trial S1); the clock-tree database held 66 such
# cells after the second round of repair. The strings of five or more are removed here, and hold is timed again
# at both corners. If hold is then worse anywhere, the hold repair runs once more; the strings it makes then stay.
# This placement of the step has not yet run in the stage (runs/buffer_chains.rst).
source flow/buffer_chains.tcl
proc hold_figures {} {
  set figures {}
  foreach scene {slow fast} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]
  }
  return $figures
}
set hold_before [hold_figures]
set removed [remove_repair_chains $block rebuffer 5]
estimate_parasitics -placement
set hold_after [hold_figures]
puts [format "Hold after the strings' removal (slow WNS, TNS, fast WNS, TNS): %s ns, before: %s ns" \
  [join [lmap v $hold_after {format %.3f $v}] " "] [join [lmap v $hold_before {format %.3f $v}] " "]]
set hold_worse 0
foreach before $hold_before after $hold_after {
  if {$after < $before - 0.001} {
    set hold_worse 1
  }
}
if {$hold_worse} {
  puts "Hold is worse without the strings: the hold repair runs again"
  repair_timing -hold -hold_margin 0.05 -verbose
}

detailed_placement
check_placement -verbose
global_connect

# Timing after the tree
estimate_parasitics -placement
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts [format "Worst %s slack at the %s corner: %.3f ns, total negative %.3f ns" $check $scene \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -scenes slow -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Clock latency and skew
# report_clock_skew counts the clock gates' enable checks too, so the spread of the registers' own arrivals is
# printed as well.
foreach clock {clk s_axil_aclk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Register clock arrivals of %s, late at the slow corner: %.3f to %.3f ns, mean %.3f ns, %d pins" \
    $clock [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [llength $arrivals]]
}
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3
  report_clock_skew -setup -scenes $scene -digits 3
  report_clock_skew -hold -scenes $scene -digits 3
}
report_cts

# Cell count
set clock_buffers 0
foreach port {clk s_axil_aclk} {
  incr clock_buffers [llength [dict get [clock_tree $port 1] buffers]]
}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "Cells after the tree: $cells, of them $clock_buffers clock buffers and $hold_buffers hold buffers"
report_design_area

write_db build/flow/cts.odb
