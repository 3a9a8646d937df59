# Hand-off views of one corner and mode: the Liberty (HANDOFF_VIEW=model), or the SDC, netlists and LEF
# Each corner is read in an openroad session of its own, because with several corners loaded the timing model
# takes the slow corner's delays into the fast view.

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set out build/handoff
set slews build/handoff_check/port_slews_$corner.sdc

set libraries [dict get {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db build/flow/final.odb
read_spef $out/bowline_wgc_$corner.spef

# The tree is built, so the clocks are propagated and the port budgets count from the mean arrival.
set ::clock_tree_built 1

# Timing model
# The model writer keeps the SDC's input drivers and output loads, so the driver's delay would sit in the arcs and
# integration would count it again. The model is written without drivers and loads, and each input gets the slew
# that its driver gives in the block's own timing (written by the constraints session). The writer sets port
# delays and derates aside by itself.
if {$view eq "model"} {
  proc set_driving_cell {args} {}
  # The SDC's output load is left out as well, so that the measurement below starts from no load.
  rename set_load sdc_set_load
  proc set_load {args} {}
  read_sdc constraints/func.sdc
  rename set_load ""
  rename sdc_set_load set_load
  read_sdc $slews
  set_load -pin_load 0 [all_outputs]
  set model $out/bowline_wgc_$corner.lib
  write_timing_model -library_name bowline_wgc_$corner -cell_name bowline_wgc $model
  set stream [open $model]
  set text [read $stream]
  close $stream

  # Clock-to-output tables
  # The model writer takes an output's dependence on load from the first arc of the cell that drives it, which for
  # a register with an asynchronous reset is the reset arc. So these tables are measured instead: the block is
  # timed without derates with each load of the table on the port. The model's user adds the pin's own capacitance
  # to the load, so the table's loads are moved up by that capacitance.
  set tables {}
  set pin_capacitance {}
  set pin ""
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> capacitance] && $pin ne ""} {
      dict set pin_capacitance $pin $capacitance
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge;} $line] && $clock ne ""} {
      dict set tables $pin $clock {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values] && [dict exists $tables $pin $clock]} {
      dict set tables $pin $clock [lmap value [split $values ,] {string trim $value}]
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Tables come in ascending load, and the union of their loads is walked once, so each value lands in its place.
  set loads [lsort -real -unique [concat {*}[lmap {pin clocks} $tables {concat {*}[dict values $clocks]}]]]
  set measured {}
  foreach load $loads {
    dict for {pin clocks} $tables {
      set_load -pin_load $load [get_ports $pin]
    }
    # The parasitics are read again after each change of load. OpenSTA keeps the reduced network of a port's net
    # from the load that it first saw: on the final database of run flow_d a port with 3.5 fF of wire read
    # 4.5 fF at a 1 fF load, but then 20 fF at 20 fF and 50 fF at 50 fF, where the block's own timing sees 23.5 fF
    # at 20 fF. The tables came out up to 27.5 ps off the block, optimistic or pessimistic by how the SDC's
    # load was read. Read again, the same port gave 4.5, 23.5 and 53.5 fF.
    read_spef $out/bowline_wgc_$corner.spef
    dict for {pin clocks} $tables {
      dict for {clock index} $clocks {
        if {[lsort -real $index] ne $index} {
          error "the table of $pin from $clock is not in ascending load"
        }
        if {$load ni $index} {
          continue
        }
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
          set worst ""
          foreach path [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $pin] \
                          -path_delay max -group_path_count 1] {
            # The path starts at a register output, which switches less than a period after its clock edge.
            set points [get_property $path points]
            set launch [get_property [lindex $points 0] arrival]
            set delay [expr {[get_property [lindex $points end] arrival] - floor($launch / $period) * $period}]
            set worst [expr {$worst eq "" ? $delay : max($worst, $delay)}]
          }
          if {$worst eq ""} {
            error "no path from $clock to a $edge of $pin"
          }
          dict lappend measured "$pin $clock cell_$edge" [format %.5f $worst]
          dict lappend measured "$pin $clock ${edge}_transition" \
            [format %.5f [get_property [get_ports $pin] slew_max_$edge]]
        }
      }
    }
  }

  # Measured tables into the model
  set lines {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s*)index_1\("([^"]+)"\)} $line -> indent index] && $type eq "rising_edge"
              && [dict exists $measured "$pin $clock $table"]} {
      set capacitance [dict get $pin_capacitance $pin]
      set index [lmap value [split $index ,] {format %.5f [expr {[string trim $value] + $capacitance}]}]
      set line "${indent}index_1(\"[join $index {, }]\");"
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && $type eq "rising_edge"
              && [dict exists $measured "$pin $clock $table"]} {
      set line "${indent}values(\"[join [dict get $measured "$pin $clock $table"] {,}]\");"
    }
    lappend lines $line
  }
  set text [join $lines \n]
  puts "Liberty: clock-to-output tables of [dict size $tables] outputs measured at [llength $loads] loads"

  # The model writer gives the supply ports as plain inputs. They become supply pins at the corner's voltage.
  if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+);)} $text -> line volts]} {
    error "$model has no nom_voltage"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER {set type primary_power}
      GROUND {set type primary_ground}
      default {continue}
    }
    set name [$bterm getName]
    append maps "\n  voltage_map ($name, [expr {$type eq "primary_power" ? $volts : 0.0}]);"
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
      error "$model has no pin $name"
    }
  }
  regsub {\n\s*nom_voltage\s*:[^\n]*} $text "\n$line$maps" text
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
  exit
}

# Constraints of the mode
read_sdc constraints/$mode.sdc

# Port slews for the model
if {$mode eq "func"} {
  set stream [open $slews w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [get_property $port slew_${side}_$edge]
        puts $stream "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $stream
}

# Constraints with every value resolved
# write_sdc gives the helper's results (the reference pin of each port delay) as plain commands, so integration
# reads the file with the netlist alone.
if {$corner ne "typical"} {
  exit
}
write_sdc -no_timestamp $out/bowline_wgc_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Netlists
# The functional netlist leaves out cells without signal pins (fillers, decaps). The one for chip-level LVS keeps
# every cell that holds a device, and only the fillers, whose layouts are empty, are left out.
set block [ord::get_db_block]
set no_signal {}
set no_device {}
set cdl [read [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]]
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set name [$master getName]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend no_signal $name
    if {[regexp "\n\\.SUBCKT $name \[^\n\]*\n(\\*\[^\n\]*\n)*\\.ENDS" $cdl]} {
      lappend no_device $name
    }
  }
}
write_verilog -remove_cells $no_signal $out/bowline_wgc.v
write_verilog -include_pwr_gnd -remove_cells $no_device $out/bowline_wgc_pg.v
puts "Netlist: left out [join $no_signal {, }]"
puts "Netlist with supply pins: left out [join $no_device {, }]"

# LEF abstract
# The signal layers are obstructed over the area that the block uses on them. Layers above the signal routing
# carry only the supply straps, so they are obstructed strap by strap with the tap pins cut out, and the gaps
# between the straps stay free for the chip's own wiring.
write_abstract_lef -bloat_occupied_layers $out/bowline_wgc.lef
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc subtract {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$bx0 > $x0} { lappend pieces [list $x0 $y0 $bx0 $y1] }
  if {$bx1 < $x1} { lappend pieces [list $bx1 $y0 $x1 $y1] }
  set middle0 [expr {max($x0, $bx0)}]
  set middle1 [expr {min($x1, $bx1)}]
  if {$by0 > $y0} { lappend pieces [list $middle0 $y0 $middle1 $by0] }
  if {$by1 < $y1} { lappend pieces [list $middle0 $by1 $middle1 $y1] }
  return $pieces
}

set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
    dict set supply_layers [$layer getName] {}
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set name [[$sbox getTechLayer] getName]
      if {![dict exists $supply_layers $name]} {
        continue
      }
      set pieces [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      if {[dict exists $pins $name]} {
        foreach box [dict get $pins $name] {
          set pieces [concat {*}[lmap piece $pieces {subtract $piece $box}]]
        }
      }
      dict set supply_layers $name [concat [dict get $supply_layers $name] $pieces]
    }
  }
}

# TopMetal2 carries signals too, so the whole outline is obstructed on it except the tap pins, where the chip's
# stripes land.
set tap_layer TopMetal2
if {![dict exists $supply_layers $tap_layer]} {
  set die [$block getDieArea]
  set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach box [dict get $pins $tap_layer] {
    set pieces [concat {*}[lmap piece $pieces {subtract $piece $box}]]
  }
  dict set supply_layers $tap_layer $pieces
}

# The abstract writer gives each layer one rectangle, which is replaced on the supply layers.
set stream [open $out/bowline_wgc.lef]
set lef [read $stream]
close $stream
dict for {name rects} $supply_layers {
  set text "    LAYER $name ;\n"
  foreach rect $rects {
    append text "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;\n"
  }
  if {![llength $rects]} {
    set text ""
  }
  if {![regsub "    LAYER $name ;\n     RECT \[^\n\]*\n" $lef $text lef]} {
    error "the abstract has no obstruction on $name"
  }
}
set stream [open $out/bowline_wgc.lef w]
puts -nonewline $stream $lef
close $stream
dict for {name rects} $supply_layers {
  puts "LEF: $name obstructed by [llength $rects] strap pieces"
}
