# Probe of the global-route stage's legal placement in a new process (runs/grt_repeat.rst)
# Run from the top of a checkout of b348c1e, whose legalize_changed places in the running process:
#   MASTERS=masters.txt DB=build/flow/cts.odb openroad -exit -no_init runs/trials/legalize_probe.tcl
#     writes the master of each instance of the clock-tree database to MASTERS;
#   MASTERS=masters.txt DB=build/flow/grt_repaired.odb OUT=places.txt [GRT=1] \
#     openroad -exit -no_init -threads 4 runs/trials/legalize_probe.tcl
#     runs legal placement of the repair's cells on the repaired database (after a full global route and
#     global_route -start_incremental when GRT is set) and writes each instance's name, location and
#     orientation to OUT.
read_db $::env(DB)
set block [ord::get_db_block]
if {![info exists ::env(OUT)]} {
  set file [open $::env(MASTERS) w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $file
  return
}
if {[info exists ::env(GRT)]} {
  set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-TopMetal2 0
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
}
source flow/legalize.tcl
set masters [dict create]
set file [open $::env(MASTERS)]
while {[gets $file line] >= 0} {
  dict set masters [lindex $line 0] [lindex $line 1]
}
close $file
puts "Changed: [llength [legalize_changed $block $masters]]"
set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $file
