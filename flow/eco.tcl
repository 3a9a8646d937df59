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
  source $::env(PLATFORM_DIR)/setRC.tcl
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

# A net's pins with their cells' masters and places, to find the nets that a repair touched
proc connection_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                   [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  return [lsort $key]
}

proc detailed_route_step {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
  detailed_route -output_drc $::env(ECO_DRC) -drc_report_iter_step 2 -droute_end_iter 7 -verbose 1
  write_db $::env(ECO_OUT)
}

switch $step {
  time {
    # Figures on extracted parasitics
    read_spef $::env(ECO_SPEF)
    set figures {}
    foreach scene {slow fast} {
      foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
        lappend figures ${check}_wns_$scene [format %.3f $worst] ${check}_tns_$scene [format %.3f $total]
      }
    }
    lappend figures slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      antennas [check_antennas]
    report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
    set file [open $::env(ECO_FIGURES) w]
    puts $file $figures
    close $file
  }

  repair {
    # Repair on extracted parasitics
    # The extracted parasitics stay on every net that the repair leaves alone, and the nets that it changes get
    # placement estimates (Steiner trees with the platform's wire RC). The previous stage's repair had no source
    # for them (EST-0027) and sized its buffers for no wire at all, so a sg13g2_buf_1 came to drive 1.08 pF.
    # The global routes don't serve here, because the guides in the routed database miss some pins and the
    # repair stopped on them (RSZ-0074).
    read_spef $::env(ECO_SPEF)
    est::set_parasitics_src placement

    # Repair limits as in placement: data slews to 1 ns, no sg13g2_buf_1
    set repair_slew_margin 60
    set repair_cap_margin 20
    set_dont_use sg13g2_buf_1

    set keys [dict create]
    foreach net [signal_nets] {
      dict set keys [$net getName] [connection_key $net]
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }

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
    # Cells that the repair leaves as they are stay locked, so that only the touched nets need new wires. Those
    # nets lose their old wires and are routed again.
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set legal [expr {![catch {detailed_placement}]}]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # A resized cell can find no free site among locked neighbours (DPL-0036 on six cells in the first trial),
    # and then every cell may move. Cells that move take their nets along for rerouting.
    if {!$legal} {
      puts "Legal placement failed with the unchanged cells locked, and runs again with them free"
      detailed_placement
    }
    global_connect

    set touched 0
    foreach net [signal_nets] {
      set name [$net getName]
      if {![dict exists $keys $name] || [dict get $keys $name] ne [connection_key $net]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr touched
      }
    }
    puts "Nets routed again after timing repair: $touched"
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
      exec openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
      unset ::env(ECO_STEP)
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
          %.3f ns (TNS %.3f) fast; slew %d, capacitance %d; antenna nets %d; router markers %d" \
          $label $setup_wns_slow $setup_tns_slow $setup_wns_fast $hold_wns_slow $hold_tns_slow \
          $hold_wns_fast $hold_tns_fast $slew $capacitance $antennas $markers]
      }
    }

    proc hold_wns {figures} {
      return [expr {min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast])}]
    }

    # A round is kept when setup, hold, slew or capacitance improves and neither worst slack drops by more
    # than 10 ps.
    proc improved {new old} {
      set setup_gain [expr {[dict get $new setup_wns_slow] - [dict get $old setup_wns_slow]}]
      set hold_gain [expr {[hold_wns $new] - [hold_wns $old]}]
      if {$setup_gain < -0.010 || $hold_gain < -0.010} {
        return 0
      }
      return [expr {$setup_gain > 0.010 || $hold_gain > 0.010
                    || [dict get $new slew] < [dict get $old slew]
                    || [dict get $new capacitance] < [dict get $old capacitance]}]
    }

    proc all_met {figures} {
      return [expr {[dict get $figures setup_wns_slow] >= 0 && [hold_wns $figures] >= 0
                    && [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0}]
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
    # nothing. Three rounds bound the stage's time, since each costs a detailed route.
    set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
    for {set round 1} {$round <= $max_rounds && ![all_met $figures]} {incr round} {
      set name eco_round$round
      run_step repair [list ECO_DB $database ECO_SPEF $parasitics ECO_OUT build/flow/$name.odb \
        ECO_DRC build/flow/${name}_drc.rpt]
      set round_markers [count_markers build/flow/${name}_drc.rpt]
      set round_figures [measure $name build/flow/$name.odb]
      report_figures "Routed: round $round" $round_figures $round_markers
      if {![improved $round_figures $figures]} {
        puts "Round $round improved nothing and is undone"
        break
      }
      set database build/flow/$name.odb
      set parasitics build/flow/$name.spef
      set drc build/flow/${name}_drc.rpt
      set markers $round_markers
      set figures $round_figures
    }

    # Antennas
    # The diodes' round is kept only if it leaves fewer antenna nets, no more router markers and no worse slack.
    set antenna_rounds 0
    if {[dict get $figures antennas]} {
      run_step antenna [list ECO_DB $database ECO_OUT build/flow/eco_antenna.odb \
        ECO_DRC build/flow/eco_antenna_drc.rpt]
      set antenna_markers [count_markers build/flow/eco_antenna_drc.rpt]
      set antenna_figures [measure eco_antenna build/flow/eco_antenna.odb]
      report_figures "Routed: antenna round" $antenna_figures $antenna_markers
      if {[dict get $antenna_figures antennas] < [dict get $figures antennas] && $antenna_markers <= $markers
          && [dict get $antenna_figures setup_wns_slow] >= [dict get $figures setup_wns_slow] - 0.010
          && [hold_wns $antenna_figures] >= [hold_wns $figures] - 0.010} {
        set database build/flow/eco_antenna.odb
        set drc build/flow/eco_antenna_drc.rpt
        set markers $antenna_markers
        set figures $antenna_figures
        set antenna_rounds 1
      } else {
        puts "The antenna round is undone"
      }
    }
    puts "Antenna repair rounds in the ECO: $antenna_rounds"

    # Final database
    file copy -force $drc build/flow/eco_drc.rpt
    run_step finish [list ECO_DB $database]
    report_figures "Routed: after the ECO" $figures $markers
    puts "Router markers after the ECO: $markers"
  }
}
