# Wire parasitics of the estimates before extraction
# The platform's wire capacitance (0.173 fF/um, and 0.086 fF/um on Metal5) is below what extraction gives on this
# block, and it gives TopMetal1 and TopMetal2, which carry the nets that cross an SRAM, no values at all. Stages
# that size cells and build the tree on those values put one-drive cells on nets that came out at 0.1 pF once
# routed (run flow_n). A least-squares fit of run flow_j's extracted net capacitance to each net's routed length
# per layer (runs/trials/wire_rc/rc_fit.py) gave 0.139 fF/um on Metal2, 0.190 on Metal3, 0.197 on Metal4, 0.194
# on Metal5, 0.150 on TopMetal1 and 0.125 on TopMetal2, about 0.200 on average. The sign-off scales extracted
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so the estimates are scaled the same way.
# The platform's resistances and via resistances stay. The platform gives the two top layers no resistance, so
# theirs is the LEF's sheet resistance at minimum width. Clock nets use the same layers as signal nets up to
# TopMetal1, and no fit of their own was made, so their Steiner estimate takes the signal average as well.
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer, resistance (kohm/um) and extracted capacitance (pF/um)
set wire_rc_layers {
  Metal2     2.53519e-3  1.389e-4
  Metal3     1.54329e-3  1.900e-4
  Metal4     6.31424e-4  1.973e-4
  Metal5     6.84051e-4  1.944e-4
  TopMetal1  1.28e-5     1.501e-4
  TopMetal2  7.25e-6     1.250e-4
}
foreach {wire_rc_corner wire_rc_scale} {slow 1.12 fast 0.88} {
  foreach {wire_rc_layer wire_rc_r wire_rc_c} $wire_rc_layers {
    set_layer_rc -corner $wire_rc_corner -layer $wire_rc_layer -resistance $wire_rc_r \
      -capacitance [expr {$wire_rc_scale * $wire_rc_c}]
  }
  set_wire_rc -corner $wire_rc_corner -signal -resistance 2.07259e-3 -capacitance [expr {$wire_rc_scale * 2.00e-4}]
  set_wire_rc -corner $wire_rc_corner -clock -resistance 2.48603e-3 -capacitance [expr {$wire_rc_scale * 2.00e-4}]
}
