# Trial copy of the floorplan stage with the rows floorplan of runs/floorplan_rows.rst (trial R2, with the middle
# pair 40 um apart). Not part of the flow: the west column stayed, since R2 failed in the clock-tree stage and R
# overflowed global route by 15,801 tracks. It replaces flow/floorplan.tcl in a scratch copy of the flow.
#
# Outline from the cell area, SRAM rows and middle band, pins by interface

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
# The die is 3:2 and the core sits a few rows inside it. With W = 1.5 H and margins mx and my,
# (W - 2 mx)(H - 2 my) = A is 1.5 H^2 - (3 my + 2 mx) H + 4 mx my - A = 0.
set utilization [expr {$::env(FREE_AREA_UTILIZATION) / 100.0}]
set margin_x [expr {24 * 0.48}]
set margin_y [expr {3 * 3.78}]
set free_area [expr {$cell_area / $utilization}]
set core_target [expr {$free_area + $blocked_area}]
set linear [expr {3 * $margin_y + 2 * $margin_x}]
set constant [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($linear + sqrt($linear * $linear - 6 * $constant)) / 3}]
set die_height [expr {ceil($die_height / 0.02) * 0.02}]
set die_width [expr {1.5 * $die_height}]
puts [format "Free area %.0f um2 = %.0f um2 of cells / %.2f" $free_area $cell_area $utilization]
puts [format "Core %.0f um2 = free area + %.0f um2 of SRAMs with %.0f um halos" $core_target $blocked_area $halo]
puts [format "Die %.2f x %.2f um (3:2), core margins %.2f and %.2f um" $die_width $die_height $margin_x $margin_y]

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
# row-rail pitch up. The two top metals keep the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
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

# Rows and middle band
# Every SRAM's pin band faces the one open region. Three run buffers stand along the north edge with their pins
# down, two at the ends of the south edge with their pins up, with the label tables beside the west one and the
# south pins between them. The band between the rows holds the line buffers as a facing pair at the west edge,
# the FIFO pair at the east edge, and the last two run buffers back to back in the middle. No pin band faces the
# back of another SRAM, and no net has to cross an SRAM to reach the region.
set row_width [expr {$run_width + 2 * $halo}]
if {3 * $row_width > $core_right - $core_left} {
  error [format "the north row needs %.2f um and the core is %.2f um wide" [expr {3 * $row_width}] \
    [expr {$core_right - $core_left}]]
}
if {[llength $run_buffers] != 7} {
  error "the rows are planned for 7 run buffers, found [llength $run_buffers]"
}
set core_middle [expr {($core_left + $core_right) / 2}]
set north_y [expr {$core_top - $halo - $run_height}]
place_sram [lindex $run_buffers 0] [expr {$core_left + $halo}] $north_y R0 ceil
place_sram [lindex $run_buffers 1] [expr {$core_middle - $run_width / 2}] $north_y R0 round
place_sram [lindex $run_buffers 2] [expr {$core_right - $halo - $run_width}] $north_y R0 floor
set south_y [expr {$core_bottom + $halo}]
place_sram [lindex $run_buffers 3] [expr {$core_left + $halo}] $south_y MX ceil
place_sram [lindex $run_buffers 4] [expr {$core_right - $halo - $run_width}] $south_y MX floor

set band_bottom [expr {$core_bottom + $run_height + 2 * $halo}]
set band_top [expr {$core_top - $run_height - 2 * $halo}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# West pair: the line buffers at the pixel pins
# The pixel pins enter the channel from the west edge, and the input register and the extractor sit in it.
set west_x [expr {$core_left + $halo}]
place_sram [lindex $line_buffers 1] $west_x [expr {$band_middle + $channel / 2}] R0 ceil
place_sram [lindex $line_buffers 0] $west_x [expr {$band_middle - $channel / 2 - $line_height}] MX ceil
set west_east [expr {double([[[lindex $line_buffers 1] getBBox] xMax]) / $dbu + $halo}]

# Label tables in the south row beside the west run buffer, pins up
# With the label tables beside the line buffers, the band's SRAMs left two corridors of 100 um between the rows,
# and global route overflowed there by 15,800 tracks (runs/floorplan_rows.rst). In the south row they leave the
# corridors 239 um wide. The linker sits in front of them, and its one-cycle loop stays by their pins.
set label_x [expr {double([[[lindex $run_buffers 3] getBBox] xMax]) / $dbu + 2 * $halo}]
place_sram [lindex $label_tables 1] $label_x $south_y MX ceil
set label_x [expr {double([[[lindex $label_tables 1] getBBox] xMax]) / $dbu + 2 * $halo}]
place_sram [lindex $label_tables 0] $label_x $south_y MX ceil

# East pair: the FIFO at the defect pins
# The reporter, the record buffers, the skid buffer and both collars sit in this channel, so it is wider.
set fifo_channel [expr {1.5 * $channel}]
set fifo_x [expr {$core_right - $halo - $fifo_width}]
place_sram $fifo_high $fifo_x [expr {$band_middle + $fifo_channel / 2}] R0 floor
place_sram $fifo_low $fifo_x [expr {$band_middle - $fifo_channel / 2 - $fifo_height}] MX floor
set east_west [expr {double([[$fifo_high getBBox] xMin]) / $dbu - $halo}]

# Middle pair, back to back
# The upper one has its pins up and the lower one its pins down, so each faces a half of the region. They stand
# two halos apart, so that the halos touch and the free area that sizes the outline counts no halo twice.
set island_gap [expr {2 * $halo}]
set island_x [expr {($west_east + $east_west) / 2 - $run_width / 2}]
place_sram [lindex $run_buffers 5] $island_x [expr {$band_middle + $island_gap / 2}] MX round
place_sram [lindex $run_buffers 6] $island_x [expr {$band_middle - $island_gap / 2 - $run_height}] R0 round
foreach {name low high} [list west $west_east $island_x east [expr {$island_x + $run_width}] $east_west] {
  puts [format "Corridor %s of the middle pair: %.2f um between halos" $name [expr {$high - $low - $halo}]]
}
if {$band_top - $band_middle - $island_gap / 2 - $run_height - $halo < 2 * $channel} {
  error "the middle pair leaves less than two channel widths in front of the north row"
}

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
set pixel_low [lindex [bounds_of [lindex $line_buffers 0]] 3]
set pixel_high [lindex [bounds_of [lindex $line_buffers 1]] 1]
set defect_low [lindex [bounds_of $fifo_low] 3]
set defect_high [lindex [bounds_of $fifo_high] 1]
set south_left [expr {[lindex [bounds_of [lindex $label_tables 0]] 2] + $halo}]
set south_right [expr {[lindex [bounds_of [lindex $run_buffers 4]] 0] - $halo}]
set clock_left [expr {($south_left + $south_right) / 2 - 20}]
set clock_right [expr {($south_left + $south_right) / 2 + 20}]
puts [format "Pixel pins on the west edge at y %.2f to %.2f um" $pixel_low $pixel_high]
puts [format "Defect pins on the east edge at y %.2f to %.2f um" $defect_low $defect_high]
puts [format "Other pins on the south edge at x %.2f to %.2f um" $south_left $south_right]

# Pins by interface
set pixel_pins [get_ports {pix_*}]
set defect_pins [get_ports {dfx_*}]
set clock_pins [get_ports {clk s_axil_aclk}]
set south_pins [get_ports {rst_n s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* scan_* test_mode mbist_*}]
set_io_pin_constraint -pin_names $pixel_pins -region left:$pixel_low-$pixel_high
set_io_pin_constraint -pin_names $defect_pins -region right:$defect_low-$defect_high
set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_left-$south_right
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}
write_db build/flow/floorplan.odb
