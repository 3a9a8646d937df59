# Scan flops in place of the plain ones

source flow/corners.tcl
read_db build/flow/floorplan.odb
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Replacement before the grid
# scan_replace crashes on IHP once the power grid is built, so it runs on the bare floorplan.
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
puts "Scan flops: $scan_flops, plain flops left: $flops"
if {$flops > 0} {
  error "$flops flops have no scan twin"
}

write_db build/flow/scan.odb
