# Nets that carry a port's name without its port
# Synthesis ties scan_out[7:4] through one net named scan_out[4], and scan stitching later moves those ports to the
# chain ends. A Verilog netlist would join the net that kept the name to the port of the same name, and so short
# its tie cell to the last flop of chain 4. Such a net gets a name of its own before any netlist is written.

set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    regsub -all {[^A-Za-z0-9_]} $name _ new_name
    append new_name _tied
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    puts "Net $name renamed $new_name, since port $name is on [[$port getNet] getName]"
  }
}
