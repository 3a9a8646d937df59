# Outline from the cell area, SRAM columns and spine, pins by interface

source flow/corners.tcl
read_db build/flow/synth.odb
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells and synthesis buffers
# Synthesis leaves one tie cell of each kind for the whole netlist, so each load gets its own first. Every
# flop without a reset holds its reset pin high through one of these.
foreach tie_cell {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie_cell]] 0] library]]
  repair_tie_fanout $library/$tie_cell
}

# Tie cells in groups of eight
# One tie cell for each reset pin cost 13,565 cells in the first placed run, and repair_tie_fanout here ignores
# its -max_fanout. So we hand each tie cell eight loads, the kit's fanout limit. Loads are taken in order of
# their instance names, which keeps the bits of one register together, and the placer puts the tie cell
# among them.
foreach {master_name pin_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list [[$iterm getInst] getName] $iterm $inst $net]
      }
    }
  }
  set kept 0
  set removed 0
  set index 0
  foreach load [lsort -index 0 $loads] {
    lassign $load name iterm inst net
    if {$index % 8 == 0} {
      set group_net $net
      incr kept
    } else {
      $iterm disconnect
      $iterm connect $group_net
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    incr index
  }
  puts "Tie cells $master_name: $kept kept for [llength $loads] loads, $removed removed"
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Synthesized cell area
set cell_area 0.0
set cell_count 0
set tie_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  if {[string match sg13g2_tie* [$master getName]]} {
    incr tie_count
  }
}
puts [format "Standard cells: %d (%d of them ties), %.0f um2" $cell_count $tie_count $cell_area]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# SRAMs by wrapper instance and master
proc find_macro {wrapper master} {
  set found {}
  foreach inst $::macros {
    if {[regexp "^${wrapper}\[./\]u_sram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] instances of ${wrapper}.u_sram"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}
set line_buffers {}
foreach name {u_lb0 u_lb1} {
  lappend line_buffers [find_macro $name RM_IHPSG13_1P_512x32_c2_bm_bist]
}

# The run buffers follow the window depth, which may be 6 to 9, so there are 7 to 10 of them from u_rb0 up.
set run_count [expr {[llength $macros] - 6}]
if {$run_count < 7 || $run_count > 10} {
  error "found [llength $macros] SRAMs, which is not 6 plus 7 to 10 run buffers"
}
set run_buffers {}
for {set index 0} {$index < $run_count} {incr index} {
  lappend run_buffers [find_macro u_rb$index RM_IHPSG13_1P_512x64_c2_bm_bist]
}
set label_tables {}
foreach name {u_lt0 u_lt1} {
  lappend label_tables [find_macro $name RM_IHPSG13_1P_512x16_c2_bm_bist]
}
set fifo_high [find_macro u_rf_hi RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_low [find_macro u_rf_lo RM_IHPSG13_2P_256x32_c2_bm_bist]

# Area taken by SRAMs and halos
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel $::env(MACRO_CHANNEL)
set blocked_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set blocked_area [expr {$blocked_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
}

# Outline
# The die is fixed at its size at RTL freeze, 3:2 with the core a few rows inside it. The cells' share of the free
# area is printed against the 53% that sized it.
set margin_x [expr {24 * 0.48}]
set margin_y [expr {3 * 3.78}]
lassign $::env(DIE_SIZE) die_width die_height
puts [format "Die %.2f x %.2f um, fixed at RTL freeze, core margins %.2f and %.2f um" $die_width $die_height \
  $margin_x $margin_y]
puts [format "SRAMs with %.0f um halos take %.0f um2 of the core" $halo $blocked_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Core as built %.2f x %.2f um, free area %.0f um2, %.1f%% used by cells" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {$core_area - $blocked_area}] \
  [expr {100 * $cell_area / ($core_area - $blocked_area)}]]

# Tracks
# The platform's tracks miss the cells' grid, so the lower five layers get the site pitch across and the
# row-rail pitch up. TopMetal1 gets the LEF's pitch of 3.28 um. The platform's 2.28 um puts two 1.64 um wires
# 0.64 um apart where the layer needs 1.64, so global route counted three tracks in each gcell over an SRAM where
# the detailed router could use one and a half, and the nets that it sent across the west column on TopMetal1 came
# back as Metal4 shorts over the SRAMs (run flow_f).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro sizes
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Each SRAM lands on the site grid across, rounded away from its halo's neighbour so that no halo shrinks.
proc place_sram {inst x y orientation rounding} {
  set nudge [dict get {floor 1e-6 ceil -1e-6 round 0} $rounding]
  set x [expr {[tcl::mathfunc::$rounding [expr {$x / 0.48 + $nudge}]] * 0.48}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
lassign [size_of [lindex $run_buffers 0]] run_width run_height
lassign [size_of $fifo_high] fifo_width fifo_height
lassign [size_of [lindex $line_buffers 0]] line_width line_height
lassign [size_of [lindex $label_tables 0]] label_width label_height

set pair_height [expr {2 * $run_height + $channel + 2 * $halo}]
if {3 * $pair_height > $core_top - $core_bottom} {
  error [format "the west column needs %.2f um and the core is %.2f um tall" [expr {3 * $pair_height}] \
    [expr {$core_top - $core_bottom}]]
}
set spine_left [expr {$core_left + $run_width + 2 * $halo}]
set spine_right [expr {$core_right - $run_width - 2 * $halo}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
if {$spine_right - $spine_left < 2 * ($label_width + 2 * $halo)} {
  error [format "the spine is %.2f um wide, too narrow for the label tables" [expr {$spine_right - $spine_left}]]
}

# West column: rb0 to rb5 in three facing pairs, pins into their channels
set west_x [expr {$core_left + $halo}]
for {set pair 0} {$pair < 3} {incr pair} {
  set pair_top [expr {$core_top - $halo - $pair * $pair_height}]
  place_sram [lindex $run_buffers [expr {2 * $pair}]] $west_x [expr {$pair_top - $run_height}] R0 ceil
  place_sram [lindex $run_buffers [expr {2 * $pair + 1}]] $west_x [expr {$pair_top - 2 * $run_height - $channel}] \
    MX ceil
}

# East column: the other run buffers in facing pairs from the top, an odd one over a channel of its own
set east_x [expr {$core_right - $halo - $run_width}]
set top [expr {$core_top - $halo}]
set east_buffers [lrange $run_buffers 6 end]
while {[llength $east_buffers] >= 2} {
  place_sram [lindex $east_buffers 0] $east_x [expr {$top - $run_height}] R0 floor
  place_sram [lindex $east_buffers 1] $east_x [expr {$top - 2 * $run_height - $channel}] MX floor
  set east_buffers [lrange $east_buffers 2 end]
  set top [expr {$top - $pair_height}]
}
if {[llength $east_buffers]} {
  place_sram [lindex $east_buffers 0] $east_x [expr {$top - $run_height}] R0 floor
  set top [expr {$top - $run_height - $channel - 2 * $halo}]
}

# FIFO pair at the south end of the east column
# The reporter sits in the FIFO pair's channel, between the lanes' reduction in the spine and the defect pins.
# With the pair further north, the placer put the reporter in the open corner below it, and every record bus
# crossed rf_lo, which is where most of the global route's overflow lay. At the south end nothing lies beyond
# the pair, and the channel is wider to hold the record buffers, the skid buffer and the two BIST collars.
set fifo_channel [expr {1.5 * $channel}]
set fifo_x [expr {$core_right - $halo - $fifo_width}]
set fifo_bottom [expr {$core_bottom + $halo}]
if {$fifo_bottom + 2 * $fifo_height + $fifo_channel + $halo > $top} {
  error "the east column has no room for the FIFO pair below its run buffers"
}
place_sram $fifo_low $fifo_x $fifo_bottom MX floor
place_sram $fifo_high $fifo_x [expr {$fifo_bottom + $fifo_height + $fifo_channel}] R0 floor

# Spine: label tables on top facing the linker, line buffers as a pair level with rb2 and rb3
set label_y [expr {$core_top - $halo - $label_height}]
place_sram [lindex $label_tables 0] [expr {$spine_middle - $halo - $label_width}] $label_y R0 floor
place_sram [lindex $label_tables 1] [expr {$spine_middle + $halo}] $label_y R0 ceil
set middle_top [expr {$core_top - $halo - $pair_height}]
set line_x [expr {$spine_middle - $line_width / 2}]
place_sram [lindex $line_buffers 0] $line_x [expr {$middle_top - $line_height}] R0 round
place_sram [lindex $line_buffers 1] $line_x [expr {$middle_top - 2 * $line_height - $channel}] MX round

# Halos
# Rows are cut around each SRAM so that no cell lands in its halo. The grid stage records the halos on the
# instances once its straps are in.
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pin regions
proc bounds_of {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}
set pixel_low [lindex [bounds_of [lindex $run_buffers 3]] 3]
set pixel_high [lindex [bounds_of [lindex $run_buffers 2]] 1]
set defect_low [lindex [bounds_of $fifo_low] 3]
set defect_high [lindex [bounds_of $fifo_high] 1]
set clock_left [expr {$spine_middle - 20}]
set clock_right [expr {$spine_middle + 20}]
puts [format "Pixel pins on the west edge at y %.2f to %.2f um" $pixel_low $pixel_high]
puts [format "Defect pins on the east edge at y %.2f to %.2f um" $defect_low $defect_high]
puts [format "Other pins on the south edge at x %.2f to %.2f um" $spine_left $spine_right]

# Pins by interface
set pixel_pins [get_ports {pix_*}]
set defect_pins [get_ports {dfx_*}]
set clock_pins [get_ports {clk s_axil_aclk}]
set south_pins [get_ports {rst_n s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* scan_* test_mode mbist_*}]
set_io_pin_constraint -pin_names $pixel_pins -region left:$pixel_low-$pixel_high
set_io_pin_constraint -pin_names $defect_pins -region right:$defect_low-$defect_high
set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$spine_left-$spine_right
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}
write_db build/flow/floorplan.odb
