# Scan chains by location after global placement, balanced to one flop, with lockup latches

set block [ord::get_db_block]
set band_height [expr {40 * [$block getDbUnitsPerMicron]}]

# Clock of each scan flop
# The clock pin is traced back through clock gates and buffers to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match sg13g2_slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port found behind [$net getName]"
}
set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}

# Order by location
# Each clock's flops are walked in 40 um bands from south to north, alternately east and west, and the AXI
# clock's flops come first so that only one chain changes clock.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set order {}
foreach clock {s_axil_aclk clk} {
  if {[dict exists $domains $clock]} {
    lappend order {*}[serpentine [dict get $domains $clock]]
  }
}
if {[llength $order] != [llength [concat {*}[dict values $domains]]]} {
  error "scan flops on clocks other than clk and s_axil_aclk: [dict keys $domains]"
}

# Nets of the scan ports
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch
# A latch open while the AXI clock is low holds the last AXI flop's bit until the core clock's next edge.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
proc lockup_latch {chain from_flop to_flop} {
  set name "scan_lockup_$chain"
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master "${name}_tie"]
  lassign [$to_flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect [output_net $from_flop Q]
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  return [output_net $latch Q]
}

# Stitching
set scan_enable [port_net scan_en]
set chains $::env(SCAN_CHAINS)
set flops [llength $order]
set position 0
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flops / $chains + ($chain < $flops % $chains)}]
  set previous [port_net "scan_in\[$chain\]"]
  set previous_flop ""
  foreach flop [lrange $order $position [expr {$position + $length - 1}]] {
    [$flop findITerm SCE] connect $scan_enable
    if {$previous_flop ne "" && [clock_port [[$previous_flop findITerm CLK] getNet]] ne
        [clock_port [[$flop findITerm CLK] getNet]]} {
      set previous [lockup_latch $chain $previous_flop $flop]
      incr latches
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    set previous_flop $flop
  }
  incr position $length

  # The RTL ties scan_out low until now, and that tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [$old_net getITermCount] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan chain $chain: $length flops"
}
global_connect
puts "Scan chains: $chains, $flops flops, $latches lockup latches"
