# Legal placement of the cells that a repair added or resized, in a process of its own (flow/legalize.tcl)
# Reads build/flow/legalize/in.odb and masters.txt (instance name and master before the repair), and writes
# places.txt: each instance's name, location, orientation and placement status after legal placement.

set dir build/flow/legalize
read_db $dir/in.odb
source flow/legalize.tcl
set masters [dict create]
set file [open $dir/masters.txt]
while {[gets $file line] >= 0} {
  dict set masters [lindex $line 0] [lindex $line 1]
}
close $file
set block [ord::get_db_block]
legalize_in_place $block $masters
set file [open $dir/places.txt.new w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $file
file rename -force $dir/places.txt.new $dir/places.txt
