# Hand-off SDC of one mode, read by sta with the hand-off netlist and the kit's libraries alone

set mode $::env(HANDOFF_MODE)
set file build/handoff/bowline_wgc_$mode.sdc
file mkdir build/handoff_check

foreach library $::env(TYP_LIB_FILES) {
  read_liberty $library
}
read_verilog build/handoff/bowline_wgc.v
link_design bowline_wgc

set stream [open $file]
set text [read $stream]
close $stream
if {[regexp -line {^\s*(source|exec|open|file|glob)\M.*$} $text line]} {
  puts "SDC $mode: $file needs another file ($line)"
  puts "SDC CHECK FAIL"
  exit 1
}

# Read back and written again
# Every command that finds its objects and values comes out as it went in, so any difference is a constraint
# that this netlist did not take.
read_sdc $file
set again build/handoff_check/bowline_wgc_$mode.sdc
write_sdc -no_timestamp $again
set stream [open $again]
set written [read $stream]
close $stream

# The writer may order ports differently on another network, so the lines are compared as sets.
set lines [lsort [split [string trim $text] \n]]
set written_lines [lsort [split [string trim $written] \n]]
set missing {}
foreach line $lines {
  if {[lsearch -sorted -exact $written_lines $line] < 0} {
    lappend missing $line
  }
}
set extra {}
foreach line $written_lines {
  if {[lsearch -sorted -exact $lines $line] < 0} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 2] {
  puts "SDC $mode: not read back '$line'"
}
foreach line [lrange $extra 0 2] {
  puts "SDC $mode: read back as '$line'"
}
set differences [expr {[llength $missing] + [llength $extra]}]
set clocks [llength [all_clocks]]
puts "SDC $mode: [llength $lines] lines, $clocks clocks, $differences lines not read back as written"
if {$differences || $clocks == 0} {
  puts "SDC CHECK FAIL"
  exit 1
}
puts "SDC CHECK PASS"
