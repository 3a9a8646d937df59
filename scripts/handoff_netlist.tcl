# Instances of the hand-off netlists against the database that openroad was given with -db
# Usage: openroad -db DB scripts/handoff_netlist.tcl, with HANDOFF_NETLIST and HANDOFF_PG_NETLIST

set block [ord::get_db_block]

# Database counts by master, and the masters that each netlist may leave out
set expected {}
set no_signal {}
set cdl [read [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]]
set no_device {}
foreach inst [$block getInsts] {
  dict incr expected [[$inst getMaster] getName]
}
foreach name [dict keys $expected] {
  set master [[ord::get_db] findMaster $name]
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

proc count_instances {path} {
  set counts {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
      dict incr counts $master
    }
  }
  close $stream
  return $counts
}

set failed 0
foreach {variable left_out} [list HANDOFF_NETLIST $no_signal HANDOFF_PG_NETLIST $no_device] {
  set path $::env($variable)
  set found [count_instances $path]
  set database 0
  set written 0
  set wrong {}
  foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $name] && $name ni $left_out ? [dict get $expected $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    incr database $want
    incr written $have
    if {$want != $have} {
      lappend wrong "$name $have of $want"
    }
  }
  puts "Netlist $path: $written instances, $database in the database less [join $left_out {, }]"
  if {[llength $wrong]} {
    puts "Netlist $path: masters whose count differs: [join [lrange $wrong 0 4] {; }]"
    set failed 1
  }
}
if {$failed} {
  puts "NETLIST CHECK FAIL"
  exit 1
}
puts "NETLIST CHECK PASS"
