# Timing, antenna and router-marker repair on the routed database

# Every step runs in an openroad session of its own, which this script starts with ECO_STEP set. Extraction drops
# the router's patches from the database in memory, and a second detailed_route in one session reports the
# first one's markers again. In run signoff_eco that made the antenna round count 2,810 markers where its own
# wires had about 1,570. Each step writes a database of its own, so a round that makes things worse is undone by
# going on from the previous file.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "drive"}]

if {$step ne "drive"} {
  source flow/corners.tcl
  read_db $::env(ECO_DB)
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  source flow/wire_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Parasitics of each corner
# The sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times
# (the C_UNIT of its slow and fast SPEF files). On run flow_e's final database the nominal file gave the net of
# place44873/X 161.0 fF and a worst setup slack of -0.745 ns, and the slow corner's file 177.7 fF and -1.255 ns,
# the sign-off's figure. The extraction writes a scaled copy for each corner (flow/extract.tcl), and the ECO repairs
# and judges on those.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Drivers over the Liberty's fanout limit of 8, antenna diodes aside, as the sign-off counts them. OpenSTA's own
# count takes the diodes in (152 drivers on trial E1's routed database, most of them through diodes only).
proc fanout_violations {} {
  set count 0
  foreach net [signal_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}

# The pins of a net, by instance and pin name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc detailed_route_step {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
  # Eight passes unless the step asks for more (ECO_PASSES)
  set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 8}]
  detailed_route -output_drc $::env(ECO_DRC) -drc_report_iter_step 2 -droute_end_iter [expr {$passes - 1}] \
    -verbose 1
  write_db $::env(ECO_OUT)
}

switch $step {
  time {
    # Figures on extracted parasitics
    read_parasitics $::env(ECO_SPEF)
    set figures {}
    foreach scene {slow fast} {
      foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
        lappend figures ${check}_wns_$scene [format %.3f $worst] ${check}_tns_$scene [format %.3f $total]
      }
    }
    lappend figures slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [fanout_violations] antennas [check_antennas]
    report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
    set file [open $::env(ECO_FIGURES) w]
    puts $file $figures
    close $file
  }

  repair {
    # Repair on extracted parasitics
    # The extracted parasitics stay on every net that the repair leaves alone, and the nets that it changes get
    # placement estimates (Steiner trees with the wire RC of flow/wire_rc.tcl). The previous stage's repair had no
    # source for them (EST-0027) and sized its buffers for no wire at all, so a sg13g2_buf_1 came to drive 1.08 pF.
    # The global routes don't serve here, because the guides in the routed database miss some pins and the
    # repair stopped on them (RSZ-0074).
    read_parasitics $::env(ECO_SPEF)
    est::set_parasitics_src placement

    # Repair limits as in placement: data slews to 1 ns, no sg13g2_buf_1
    set repair_slew_margin 60
    set repair_cap_margin 20
    set_dont_use sg13g2_buf_1

    remove_fillers
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
      repair_timing -setup -repair_tns 100
    }
    # The setup repair's strings of five or more rebuffer* cells in series come out before the hold repair, as in
    # the clock-tree stage (flow/buffer_chains.tcl); the hold repair that follows puts back any delay that hold
    # needs.
    source flow/buffer_chains.tcl
    remove_repair_chains $block rebuffer 5
    repair_timing -hold -hold_margin 0.05

    # Legal placement of new and resized cells
    detailed_placement
    global_connect

    # Routing again from the start
    # In run flow_d the round routed only the 3,424 nets that the repair had touched, incrementally. Their new global
    # routes went through gcells that the routed nets already filled, and the detailed router's first pass ended at
    # 47,559 markers and its eighth at 12,194, where the route stage's whole route had left 1,415. So every signal
    # net loses its wires here, and the round routes the design again as the global-route and route stages do: the
    # global route with their layer settings (flow/grt.tcl gives the reasons), diodes, fill cells and a full
    # detailed route. The design then keeps only the cells of the repair, sized on extracted wires.
    set destroyed 0
    foreach net [signal_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "Signal nets whose wires are removed for the new route: $destroyed"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-TopMetal2 0
    global_route -congestion_iterations 30 -allow_congestion -verbose
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route_step
  }

  touchup {
    # Last timing repair on the routed database, routed incrementally
    # After the full round, a few endpoints are left that the new wires moved. Their repair adds few cells, so only
    # the nets that it touches are routed again, around the routed design. Cells that the repair leaves alone stay
    # in place during legal placement (flow/legalize.tcl).
    read_parasitics $::env(ECO_SPEF)
    est::set_parasitics_src placement
    set_dont_use sg13g2_buf_1
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    # The pins of every signal net, so that a net whose pins change is routed again even where no cell on it was
    # added, resized or moved. The setup repair swaps the inputs of cells that it leaves in place (16 in trial E1),
    # and the router then stopped on eight nets whose wires missed a pin (DRT-0206, "1 pin not visited").
    set connections [dict create]
    foreach net [signal_nets] {
      dict set connections [$net getName] [net_pins $net]
    }
    # Slew, capacitance and fanout are repaired to the Liberty limits only, since the wires are final. In a trial
    # on run flow_d's routed database the setup repair without this step first stopped with a crash in the global
    # router's callback (signal 11 in addDirtyNet); with it, the step ran through.
    repair_design
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
      repair_timing -setup -repair_tns 100 -skip_buffer_removal
    }
    repair_timing -hold -hold_margin 0.05
    # The incremental route starts after the repair, which would otherwise take its wires from the guides of the
    # routed database and stop where they miss a pin (RSZ-0074).
    global_route -start_incremental
    source flow/legalize.tcl
    set masters [dict map {name entry} $before {lindex $entry 0}]
    puts "Cells added or resized by the last repair: [llength [legalize_changed $block $masters]]"
    global_connect
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]
          && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    set rewired 0
    foreach net [signal_nets] {
      set name [$net getName]
      if {![dict exists $touched $name]
          && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        dict set touched $name $net
        incr rewired
      }
    }
    puts "Nets whose pins changed on cells left in place: $rewired"
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Nets routed again after the last repair: [dict size $touched]"
    global_route -end_incremental -allow_congestion
    check_placement -verbose
    detailed_route_step
  }

  antenna {
    # Diodes on the routed nets
    # The checker works on the detailed wires here, and the global router then allows one pass only (GRT-0121).
    # The diodes' nets are routed again with congestion allowed, as in the global-route stage: without it the
    # global router marked the guides congested and the detailed router refused them (DRT-0352).
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    global_connect
    check_placement -verbose
    detailed_route_step
  }

  clean {
    # Another detailed route over the routed database, to clear the markers that the earlier passes left
    remove_fillers
    detailed_route_step
  }

  annotation {
    # Loaded nets whose extracted parasitics miss a pin
    # OpenSTA lists each driver whose net has no parasitics, and each driver whose parasitics reach only some of its
    # loads, with the loads that they miss. Drivers with no load (unread ports and SRAM outputs) are left out, as
    # the sign-off counts loaded nets only. Every line of the report must parse, and the counts must agree with the
    # lines, or the step stops.
    read_spef -corner slow [file rootname $::env(ECO_SPEF)]_slow.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set expected [dict create]
    set drivers [dict create none {} partial {}]
    foreach line [split [string trimright $report "\n"] "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section none
        dict set expected none $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set expected partial $count
      } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
        dict lappend drivers $section $pin
      } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> pin]} {
        if {![llength [dict get $drivers partial]]} {
          error "parasitic annotation report: a load before any driver: '$line'"
        }
      } else {
        error "parasitic annotation report: line not understood: '$line'"
      }
    }
    foreach section {none partial} {
      if {![dict exists $expected $section]
          || [dict get $expected $section] != [llength [dict get $drivers $section]]} {
        error "parasitic annotation report: the count of $section drivers is missing or disagrees with its list"
      }
    }
    set nets [dict create]
    foreach section {none partial} {
      foreach pin [dict get $drivers $section] {
        set slash [string last / $pin]
        if {$slash < 0} {
          set term [$block findBTerm $pin]
        } else {
          set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
          set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        }
        if {$term eq "NULL"} {
          error "parasitic annotation report: no pin $pin in the database"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
            && [$net getITermCount] + [$net getBTermCount] > 1} {
          dict set nets [$net getName] $section
        }
      }
    }
    set file [open $::env(ECO_NETS) w]
    dict for {name section} $nets {
      puts $file "$name $section"
    }
    close $file
    puts "Loaded nets with no or partial parasitics: [dict size $nets]"
  }

  reconnect {
    # The nets that the annotation step listed lose their wires, and the detailed router routes them again along
    # their guides, around the routed design. With ECO_NEAR set, the signal nets of every cell within that many um
    # of a listed net's pins lose their wires too, clock nets aside: a net routed again alone can come back with the
    # wire that it had, and routed together with its neighbours' nets it gets a new one.
    set file [open $::env(ECO_NETS)]
    set names {}
    foreach line [split [string trim [read $file]] "\n"] {
      lappend names [lindex $line 0]
    }
    close $file
    set nets [dict create]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the database"
      }
      dict set nets $name $net
    }
    set near [expr {[info exists ::env(ECO_NEAR)] ? $::env(ECO_NEAR) : 0}]
    if {$near > 0} {
      set reach [expr {round($near * [$block getDbUnitsPerMicron])}]
      set boxes {}
      foreach name $names {
        set box [[$block findNet $name] getTermBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
            continue
          }
          set clocked 0
          foreach other [$net getITerms] {
            if {[[$other getMTerm] getSigType] eq "CLOCK"} {
              set clocked 1
              break
            }
          }
          if {!$clocked} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Nets routed again for their parasitics: [llength $names], with [expr {[dict size $nets] - [llength $names]}]\
      nets of the cells within $near um"
    detailed_route_step
  }

  finish {
    # Filler cells and open nets
    remove_fillers
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_antennas -report_file build/flow/eco_antennas.rpt
    set unrouted 0
    foreach net [signal_nets] {
      if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    puts "Signal nets without wires: $unrouted"
    write_db build/flow/eco.odb
    if {$unrouted} {
      error "the ECO left $unrouted signal nets without wires"
    }
  }

  drive {
    set threads [ord::thread_count]

    proc run_step {step arguments} {
      global threads
      foreach {name value} $arguments {
        set ::env($name) $value
      }
      set ::env(ECO_STEP) $step
      puts "ECO step $step on $::env(ECO_DB)"
      # The step's settings are cleared afterwards, also when it stops, so that none reaches a later step.
      set failed [catch {exec openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr} message]
      unset ::env(ECO_STEP)
      foreach {name value} $arguments {
        unset -nocomplain ::env($name)
      }
      if {$failed} {
        error $message
      }
    }

    # Parasitics and figures of one database
    # Both corners take the one extraction, as in the finish stage.
    proc measure {name database {parasitics ""}} {
      global threads
      if {$parasitics eq ""} {
        set parasitics build/flow/$name.spef
        set ::env(EXTRACT_DB) $database
        set ::env(EXTRACT_SPEF) $parasitics
        exec openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
      }
      run_step time [list ECO_DB $database ECO_SPEF $parasitics ECO_FIGURES build/flow/$name.figures]
      set file [open build/flow/$name.figures]
      set figures [read $file]
      close $file
      return $figures
    }

    # Router markers, each counted once
    # The router's report lists some markers twice or more (once for each worker that saw them).
    proc count_markers {report} {
      set file [open $report]
      set text [read $file]
      close $file
      set markers [regexp -all -inline -line {^violation type:.*\n.*\n.*bbox.*$} $text]
      return [llength [lsort -unique $markers]]
    }

    proc report_figures {label figures markers} {
      dict with figures {
        puts [format "%s: setup %.3f ns (TNS %.3f) slow, %.3f ns fast; hold %.3f ns (TNS %.3f) slow,\
          %.3f ns (TNS %.3f) fast; slew %d, capacitance %d, fanout %d; antenna nets %d; router markers %d" \
          $label $setup_wns_slow $setup_tns_slow $setup_wns_fast $hold_wns_slow $hold_tns_slow \
          $hold_wns_fast $hold_tns_fast $slew $capacitance $fanout $antennas $markers]
      }
    }

    proc hold_wns {figures} {
      return [expr {min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast])}]
    }

    # A round is kept when setup, hold, slew, capacitance or fanout improves and neither worst slack drops by more
    # than 10 ps.
    proc improved {new old} {
      set setup_gain [expr {[dict get $new setup_wns_slow] - [dict get $old setup_wns_slow]}]
      set hold_gain [expr {[hold_wns $new] - [hold_wns $old]}]
      if {$setup_gain < -0.010 || $hold_gain < -0.010} {
        return 0
      }
      return [expr {$setup_gain > 0.010 || $hold_gain > 0.010
                    || [dict get $new slew] < [dict get $old slew]
                    || [dict get $new capacitance] < [dict get $old capacitance]
                    || [dict get $new fanout] < [dict get $old fanout]}]
    }

    # A step that routes the database again with twelve router passes, and its markers and figures
    proc reroute_round {step name database label {settings {}}} {
      run_step $step [concat [list ECO_DB $database ECO_OUT build/flow/$name.odb ECO_DRC build/flow/${name}_drc.rpt \
        ECO_PASSES 12] $settings]
      set round_markers [count_markers build/flow/${name}_drc.rpt]
      set round_figures [measure $name build/flow/$name.odb]
      report_figures $label $round_figures $round_markers
      return [list $round_markers $round_figures]
    }

    # The antenna and marker rounds may cost up to 50 ps of either worst slack
    proc slack_kept {new old} {
      return [expr {[dict get $new setup_wns_slow] >= [dict get $old setup_wns_slow] - 0.050
                    && [hold_wns $new] >= [hold_wns $old] - 0.050}]
    }

    # The round's database, parasitics, router report, markers and figures become those that later steps start from
    proc take_round {name round_markers round_figures} {
      upvar 1 database database parasitics parasitics drc drc markers markers figures figures
      set database build/flow/$name.odb
      set parasitics build/flow/$name.spef
      set drc build/flow/${name}_drc.rpt
      set markers $round_markers
      set figures $round_figures
    }

    proc all_met {figures} {
      return [expr {[dict get $figures setup_wns_slow] >= 0 && [hold_wns $figures] >= 0
                    && [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0
                    && [dict get $figures fanout] == 0}]
    }

    # Routed database
    set database build/flow/route.odb
    set parasitics build/flow/route.spef
    set drc build/flow/route_drc.rpt
    set markers [count_markers $drc]
    set figures [measure eco_routed $database $parasitics]
    report_figures "Routed: before the ECO" $figures $markers

    # Timing rounds
    # Each round repairs on the parasitics extracted from the previous round's wires, until a round improves
    # nothing. A round routes the whole design again (about 75 minutes at twelve threads). In run flow_e the new
    # route put the detours of the two hot regions on other nets (setup -4.09 ns against -0.745 ns before it) and
    # the round was undone, so the stage runs none unless ECO_ROUNDS asks for them; the last repair below, routed
    # incrementally, serves instead.
    set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
    for {set round 1} {$round <= $max_rounds && ![all_met $figures]} {incr round} {
      set name eco_round$round
      if {[catch {run_step repair [list ECO_DB $database ECO_SPEF $parasitics ECO_OUT build/flow/$name.odb \
                    ECO_DRC build/flow/${name}_drc.rpt]} message]} {
        puts "Round $round stopped ($message) and is undone"
        break
      }
      set round_markers [count_markers build/flow/${name}_drc.rpt]
      set round_figures [measure $name build/flow/$name.odb]
      report_figures "Routed: round $round" $round_figures $round_markers
      if {![improved $round_figures $figures] || $round_markers > 1.25 * $markers} {
        puts "Round $round improved nothing, or left a quarter more router markers, and is undone"
        break
      }
      set database build/flow/$name.odb
      set parasitics build/flow/$name.spef
      set drc build/flow/${name}_drc.rpt
      set markers $round_markers
      set figures $round_figures
    }

    # Last timing repair
    # It is kept on the same terms as a round, and a step that stops with an error is undone too. It is the one step
    # that repairs slew, capacitance and fanout on the routed wires. In trial E3 of run flow_f, on trial E1's routed
    # database, it met hold (+0.098 ns slow, +0.018 ns fast) and its router's twelve passes left 251 markers, but
    # rerouting its 1,667 nets took setup from the -0.908 ns of its own repair to -2.603 ns: legal placement then
    # freed the cells around every changed one, and a net that crosses the west column from the pixel channel to the
    # channel above rb1 came back with 1,063 fF. Legal placement now moves only the cells in conflict
    # (flow/legalize.tcl), so the step runs unless ECO_TOUCHUP is 0.
    set touchup [expr {![info exists ::env(ECO_TOUCHUP)] || $::env(ECO_TOUCHUP)}]
    if {!$touchup} {
      puts "The last timing repair is not run (ECO_TOUCHUP is 0)"
    }
    if {$touchup && ![all_met $figures]} {
      # Twelve router passes: the incremental route of trial E1 left 3,379 markers at its third pass, and the
      # router's later passes each took 5 to 8% of the markers away in the antenna round. In trial E3 the twelve
      # passes ended at 255 markers, against the route stage's 1,094.
      if {[catch {run_step touchup [list ECO_DB $database ECO_SPEF $parasitics ECO_OUT build/flow/eco_touchup.odb \
                   ECO_DRC build/flow/eco_touchup_drc.rpt ECO_PASSES 12]} message]} {
        puts "The last timing repair stopped ($message) and is undone"
      } else {
        set touchup_markers [count_markers build/flow/eco_touchup_drc.rpt]
        set touchup_figures [measure eco_touchup build/flow/eco_touchup.odb]
        report_figures "Routed: last timing repair" $touchup_figures $touchup_markers
        if {[improved $touchup_figures $figures] && $touchup_markers <= 1.25 * $markers} {
          take_round eco_touchup $touchup_markers $touchup_figures
        } else {
          puts "The last timing repair improved nothing, or left a quarter more router markers, and is undone"
        }
      }
    }

    # Antennas
    # The diodes' round is kept only if it leaves fewer antenna nets and no more router markers, and neither worst
    # slack drops by more than 50 ps. Its reroute moves slack by some tens of ps either way. On run flow_m's routed
    # database it took the markers from 683 to 36 and the antenna nets from 50 to none for 21 ps of setup, and a
    # 10 ps bound undid it.
    # A second round takes the nets that the first left over the ratio. In run flow_o one round took 56 nets to 2,
    # both on Metal5 into SRAM data pins, and nothing repaired those two.
    set antenna_rounds 0
    foreach round {1 2} {
      if {![dict get $figures antennas]} {
        break
      }
      # Twelve router passes, as in the last repair: in trial E3 of run flow_f its ninth to twelfth passes took the
      # markers from 829 to 255.
      set name [expr {$round == 1 ? "eco_antenna" : "eco_antenna$round"}]
      lassign [reroute_round antenna $name $database "Routed: antenna round $round"] antenna_markers antenna_figures
      if {[dict get $antenna_figures antennas] < [dict get $figures antennas] && $antenna_markers <= $markers
          && [slack_kept $antenna_figures $figures]} {
        take_round $name $antenna_markers $antenna_figures
        set antenna_rounds $round
      } else {
        puts "Antenna round $round is undone"
        break
      }
    }
    puts "Antenna repair rounds in the ECO: $antenna_rounds"

    # Router markers
    # The sign-off's routing, DRC and LVS checks fail on every short that the router leaves. In run flow_n its
    # antenna round ended at 36 markers, and the sign-off found 13 shorts and 35 rule markers in the same places.
    # While markers are left, the router goes over the database again with twelve more passes. The round is kept on
    # the antenna round's terms: fewer markers, and neither worst slack more than 50 ps worse.
    if {$markers > 0} {
      lassign [reroute_round clean eco_clean $database "Routed: marker round"] clean_markers clean_figures
      if {$clean_markers < $markers && [slack_kept $clean_figures $figures]} {
        take_round eco_clean $clean_markers $clean_figures
      } else {
        puts "The marker round is undone"
      }
    }

    # Nets with no or partial parasitics
    # The sign-off extracts the final layout and fails on every loaded net whose parasitics miss one of its pins. The
    # nets that the extraction of the chosen database lists so are routed again alone, and then with the nets of the
    # cells within ECO_RECONNECT_NEAR um of them (5 unless set; 0 leaves the second round out). Each round is kept on
    # the antenna round's terms with fewer such nets in place of fewer antenna nets.
    proc annotation_nets {name database parasitics} {
      run_step annotation [list ECO_DB $database ECO_SPEF $parasitics ECO_NETS build/flow/$name.nets]
      set file [open build/flow/$name.nets]
      set nets [lsearch -all -inline -not [split [read $file] "\n"] ""]
      close $file
      return $nets
    }
    set nets_file build/flow/eco_annotation.nets
    set open_nets [annotation_nets eco_annotation $database $parasitics]
    puts "Loaded nets with no or partial parasitics before the reconnect round: [llength $open_nets]\
      ([lrange $open_nets 0 19])"
    set reconnect_rounds 0
    set second_near [expr {[info exists ::env(ECO_RECONNECT_NEAR)] ? $::env(ECO_RECONNECT_NEAR) : 5}]
    foreach {round near} [list 1 0 2 $second_near] {
      if {![llength $open_nets] || $near < 0 || ($round == 2 && $near == 0)} {
        break
      }
      set name [expr {$round == 1 ? "eco_reconnect" : "eco_reconnect$round"}]
      if {[catch {reroute_round reconnect $name $database "Routed: reconnect round $round" \
                    [list ECO_NETS $nets_file ECO_NEAR $near]} result]} {
        puts "Reconnect round $round stopped ($result) and is undone"
        continue
      }
      lassign $result reconnect_markers reconnect_figures
      set reconnect_nets [annotation_nets $name build/flow/$name.odb build/flow/$name.spef]
      puts "Loaded nets with no or partial parasitics after reconnect round $round: [llength $reconnect_nets]\
        ([lrange $reconnect_nets 0 19])"
      if {[llength $reconnect_nets] < [llength $open_nets] && $reconnect_markers <= $markers
          && [slack_kept $reconnect_figures $figures]} {
        take_round $name $reconnect_markers $reconnect_figures
        set nets_file build/flow/$name.nets
        set open_nets $reconnect_nets
        incr reconnect_rounds
      } else {
        puts "Reconnect round $round is undone"
      }
    }
    puts "Reconnect rounds kept in the ECO: $reconnect_rounds"
    # The nets left, for the check of their routed shapes after the finish stage (make net-shapes-final)
    file copy -force $nets_file build/flow/eco_open.nets

    # Final database
    file copy -force $drc build/flow/eco_drc.rpt
    file delete -force build/flow/eco.odb
    run_step finish [list ECO_DB $database]
    if {![file exists build/flow/eco.odb]} {
      error "the ECO's finish step wrote no build/flow/eco.odb"
    }
    report_figures "Routed: after the ECO" $figures $markers
    puts "Router markers after the ECO: $markers"
    puts "Loaded nets with no or partial parasitics after the ECO: [llength $open_nets]"
  }

  default {
    error "no ECO step $step"
  }
}
