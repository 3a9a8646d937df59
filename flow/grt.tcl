# Global route, antenna repair, timing on global-route parasitics and the congestion map

source flow/corners.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair limits as in placement: data slews to 1 ns, no sg13g2_buf_1
set repair_slew_margin 60
set repair_cap_margin 20
set_dont_use sg13g2_buf_1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routing layers
# The router uses the tracks that the floorplan made. Metal1 keeps the cell pins and the rails. Metal2 and Metal3
# carry the pin access, so Metal2 keeps half of its capacity back, which makes detailed routing faster. With 0.65
# and 0.5 the column floorplan overflowed by 919 tracks in the first pass and with 0.5 and 0.35 by 193. Metal3 now
# keeps a quarter: the column's pixel channel is full on Metal3 and Metal5 from end to end, and at 0.25 the first
# pass there went from 70 tracks over to 17 (trial G2). The layers above keep all of their tracks. The router takes
# a reduction in whole tracks of each gcell, so 5% took 1 of TopMetal1's 3 tracks (31% of the layer that carries
# nets north to south over an SRAM), 1 of Metal4's 15 and 1 of Metal5's 17. With 5% the first pass overflowed by 25
# tracks in the pixel channel, and with none by none (trial G2 probes, runs/grt_capacity.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal2 0

# Global route
# Congestion is allowed here so that the report and the map show where it is. The stage still fails below if any
# gcell overflows. The router takes the pins from their shapes, because the detailed router's pin access step had
# not finished after 12 minutes here. On an earlier floorplan ten rerouting passes left about 120 tracks of
# overflow and thirty left 45. Thirty take about 14 minutes here, and the incremental route after repair gets
# them too, since the repair's buffers more than doubled the overflow on the column.
global_route -congestion_iterations 30 -congestion_report_file build/flow/grt_congestion.rpt -allow_congestion \
  -verbose

# Repair on global-route parasitics
# Nets that the router takes around a hot spot are longer than placement estimated. Without this repair a clock
# gate's enable net came out with a 4.4 ns slew and 2.2 ns of negative slack. The cells that the repair adds or
# resizes are placed legally and their nets routed again. The setup repair keeps every buffer: removing buffers took
# out hold buffers of the clock-tree stage (106 in trial C5, 223 in trial G1).
# Hold is repaired here too, with the margin of the clock-tree stage. The routed layout of run flow_n missed hold by
# 0.476 ns at the slow corner on paths into the FIFO SRAMs' data inputs, which the tree stage had met on Steiner
# estimates and which nothing repaired on the routed wires, since every repair after detailed routing so far sent
# rerouted nets round the hot spots (runs/flow_i.rst, runs/flow_m.rst).
# Legal placement then moves only the new and resized cells (flow/legalize.tcl). With every cell free it pushed the
# cells of a counter's carry chain by up to 200 um to make room for 631 hold buffers, and setup went from the
# repair's -1.159 ns to -5.993 ns once the moved cells' nets were routed again (trial o1).
source flow/legalize.tcl
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc setup_figures {label} {
  estimate_parasitics -global_routing
  set scene [sta::find_scene slow]
  puts [format "Setup at the slow corner %s: %.3f ns, total negative %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
setup_figures "after the repair, on the first route"
write_db build/flow/grt_repaired.odb
global_route -start_incremental
puts "Cells added or resized by the repair: [llength [legalize_changed $block $masters]]"
global_route -end_incremental -congestion_iterations 30 -allow_congestion \
  -congestion_report_file build/flow/grt_congestion.rpt
setup_figures "after legal placement and the incremental route"

# Antennas
# Diodes go in where a net's metal area would break the ratio with 30% to spare, and the router then reroutes the
# nets that gained a diode. The repair adds diodes only. Its jumpers (a hop to a higher layer) overflowed 3 tracks
# in gcells that the incremental route before it had left with none, and left 7 nets over the ratio; with diodes
# only, the same database ended with no overflow and no net over the ratio, and setup went from -0.095 to -0.356 ns
# (trial D1, runs/flow_d.rst).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion -diode_only

# No repair follows the antenna step. On C5's database a second repair and incremental route won back the 1.2 ns of
# setup that the antenna step had cost. On the present settings setup went from -0.28 ns in the first repair's own
# view to -0.60 ns after the antenna step, and a second round took it to -0.90 ns and left 5 tracks of overflow
# (trials G6 and G9).
check_placement -verbose
global_connect
check_antennas -report_file build/flow/grt_antennas.rpt
setup_figures "after the antenna step"

# Overflow by layer
# The router's own table is in the log. Here we count the gcells whose usage exceeds their capacity on each
# signal layer. Detailed routing is meant to start from a global route without overflow.
set total_capacity 0.0
set total_excess 0.0
set worst_gcell 0
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set overflowed_layers 0
for {set level $lowest} {$level <= $highest} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set cells 0
  set excess 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [$grid getCapacity $layer $column $row]
      set total_capacity [expr {$total_capacity + $capacity}]
      set over [expr {[$grid getUsage $layer $column $row] - $capacity}]
      if {$over > 0} {
        incr cells
        set excess [expr {$excess + $over}]
        set worst_gcell [expr {max($worst_gcell, $over)}]
      }
    }
  }
  puts [format "Overflow on %s: %d gcells, %.0f tracks" [$layer getName] $cells $excess]
  if {$cells} {
    incr overflowed_layers
  }
  set total_excess [expr {$total_excess + $excess}]
}
puts [format "Overflow in all: %.0f tracks on %d layers, at most %.0f in one gcell, of %.0f tracks" \
  $total_excess $overflowed_layers $worst_gcell $total_capacity]

# Timing with parasitics from the global route
estimate_parasitics -global_routing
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
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion map
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 2.0 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} build/flow/grt_congestion.png
puts "Congestion map written to build/flow/grt_congestion.png"

# The stage fails on any overflow unless GRT_OVERFLOW_LIMIT, set in the environment for one run, allows that many
# tracks; a run made so is recorded with the limit that it used.
set overflow_limit [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
if {$total_excess > $overflow_limit} {
  write_db build/flow/grt_overflow.odb
  error "global route overflows by [format %.0f $total_excess] tracks, see build/flow/grt_congestion.png"
}
if {$total_excess > 0} {
  puts [format "Overflow of %.0f tracks allowed by GRT_OVERFLOW_LIMIT=%s" $total_excess $overflow_limit]
}
write_db build/flow/grt.odb
