# Netlist of the database that openroad was given with -db, for the scan shift simulation

set block [ord::get_db_block]
# Scan cells
set scan_flops 0
set lockup_latches 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match scan_lockup_* [$inst getName]] && [string match sg13g2_dl* $master]} {
    incr lockup_latches
  } elseif {[string match sg13g2_*gcp* $master]} {
    incr clock_gates
  }
}
puts "Netlist scan flops: $scan_flops"
puts "Netlist lockup latches: $lockup_latches"
puts "Netlist clock gates: $clock_gates"

source flow/port_nets.tcl
set out_dir $::env(SCAN_SHIFT_DIR)
write_verilog $out_dir/netlist.v
puts "Netlist written to $out_dir/netlist.v"
