# Timing model of one corner against the block: openroad times the block (HANDOFF_SIDE=block), and sta reads
# the hand-off Liberty back and times it in a wrapper (HANDOFF_SIDE=model)

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set check build/handoff_check
file mkdir $check
set libraries [dict get {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
# Slack differences up to this many ns come from the model's output tables, which are interpolated between loads.
set tolerance 0.015

# Ports of the hand-off netlist
set stream [open build/handoff/bowline_wgc.v]
set ports {}
set declarations {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    lappend declarations [list $direction $high $low $name]
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|assign|sg13g2_|RM_)} $line]} {
    break
  }
}
close $stream

# Constraints for the comparison
# The model has no register for the mean clock arrival that the port delays refer to, and its arcs hold no
# derates. So both sides take the hand-off budgets from the clock edge, without derates. The inputs get the slews
# that the model was written with in place of their drivers, because a driver sees the block's input net as an
# RC network and the model's pin as a lumped capacitance.
set stream [open build/handoff/bowline_wgc_func.sdc]
set constraints {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(current_design|set_timing_derate|set_driving_cell)} $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  append constraints $line \n
}
close $stream
set stream [open $check/port_slews_$corner.sdc]
append constraints [read $stream]
close $stream
set stream [open $check/compare_$side.sdc w]
puts -nonewline $stream $constraints
close $stream

if {$side eq "block"} {
  foreach library $::env($libraries) {
    read_liberty $library
  }
  read_db build/flow/final.odb
  read_spef build/handoff/bowline_wgc_$corner.spef
} else {
  foreach library $::env($libraries) {
    if {[string match *sg13g2_stdcell* $library]} {
      read_liberty $library
    }
  }
  read_liberty build/handoff/bowline_wgc_$corner.lib
  set cell [get_lib_cells */bowline_wgc]
  if {[llength $cell] != 1} {
    puts "LIBERTY FAIL: build/handoff/bowline_wgc_$corner.lib has no cell bowline_wgc"
    exit 1
  }

  # Ports of the model against the netlist
  # The model lists each bus as a port of its own, besides its bits.
  set model_ports {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    dict set model_ports $name [get_property $pin direction]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      lappend buses $base
    }
  }
  foreach base [lsort -unique $buses] {
    dict unset model_ports $base
  }
  set mismatched {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $model_ports]]] {
    if {![dict exists $ports $name] || ![dict exists $model_ports $name]
        || [dict get $ports $name] ne [dict get $model_ports $name]} {
      lappend mismatched $name
    }
  }
  puts "Liberty $corner: [dict size $model_ports] ports in the model, [dict size $ports] in the netlist"
  if {[llength $mismatched]} {
    puts "LIBERTY FAIL: ports that differ in name or direction: [lrange $mismatched 0 9]"
    exit 1
  }

  # Wrapper with the model as its one instance
  set stream [open $check/model_top_$corner.v w]
  set names [lmap declaration $declarations {lindex $declaration 3}]
  puts $stream "module model_top ("
  puts $stream "  [join $names ",\n  "]"
  puts $stream ");"
  foreach declaration $declarations {
    lassign $declaration direction high low name
    puts $stream "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
  puts $stream "  bowline_wgc block ("
  puts $stream "    [join [lmap name $names {string cat . $name ( $name )}] ",\n    "]"
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $check/model_top_$corner.v
  link_design model_top
}

# Worst setup and hold slack of every port
read_sdc $check/compare_$side.sdc
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
proc worst_slack {direction path_delay port} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $through $port -path_delay $path_delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}
set slacks {}
foreach name [lsort [dict keys $ports]] {
  if {$name in $clock_ports} {
    continue
  }
  set direction [dict get $ports $name]
  set port [get_ports $name]
  dict set slacks $name [list [worst_slack $direction max $port] [worst_slack $direction min $port]]
}

if {$side eq "block"} {
  set stream [open $check/block_ports.tsv w]
  puts $stream "corner\t$corner"
  dict for {name values} $slacks {
    puts $stream "$name\t[join $values \t]"
  }
  close $stream
  puts "Block $corner: slacks of [dict size $slacks] ports written"
  exit
}

# Comparison with the block
set block_file $check/block_ports.tsv
if {![file exists $block_file]} {
  puts "LIBERTY FAIL: no block timing in $block_file"
  exit 1
}
set block {}
set stream [open $block_file]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name setup hold
  if {$name eq "corner"} {
    set block_corner $setup
  } else {
    dict set block $name [list $setup $hold]
  }
}
close $stream
set failed 0
set constrained 0
set table [open $check/liberty_$corner.tsv w]
puts $table "port\tcheck\tmodel\tblock"
set worst {setup {0 -} hold {0 -}}
foreach name [dict keys $slacks] {
  if {![dict exists $block $name]} {
    puts "LIBERTY FAIL: $name is not timed in $block_file"
    set failed 1
    continue
  }
  foreach kind {setup hold} model [dict get $slacks $name] own [dict get $block $name] {
    # The model's clock-to-output arcs are its latest ones, so hold at an output is not compared.
    if {$kind eq "hold" && [dict get $ports $name] eq "output"} {
      continue
    }
    if {($model eq "none") != ($own eq "none")} {
      puts "LIBERTY FAIL: $name $kind slack $model in the model, $own in the block"
      set failed 1
      continue
    }
    if {$model eq "none"} {
      continue
    }
    incr constrained
    puts $table "$name\t$kind\t$model\t$own"
    if {$corner ne $block_corner} {
      continue
    }
    set difference [expr {abs($model - $own)}]
    if {$difference > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $difference "$name (model [format %.3f $model] ns, block [format %.3f $own] ns)"]
    }
    if {$difference > $tolerance} {
      set failed 1
    }
  }
}
close $table
puts "Liberty $corner: $constrained port checks timed in the model, as in the block at $block_corner"
if {$corner eq $block_corner} {
  puts "Liberty against the block at $corner, hand-off budgets from the clock edge, input slews, no derates:"
  foreach kind {setup hold} {
    lassign [dict get $worst $kind] difference where
    puts [format "  %-5s slack differs by at most %.1f ps, at %s" $kind [expr {1000 * $difference}] $where]
  }
  puts [format "  tolerance %.1f ps" [expr {1000 * $tolerance}]]
}
if {$failed} {
  puts "LIBERTY FAIL"
  exit 1
}
puts "LIBERTY PASS"
