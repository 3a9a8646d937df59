# Wire parasitics of the estimates before extraction
# The platform's wire capacitance (0.173 fF/um, and 0.086 fF/um on Metal5) is below what extraction gives on this
# block. A least-squares fit of run flow_j's extracted net capacitance to each net's routed length per layer gave
# 0.139 fF/um on Metal2, 0.190 on Metal3, 0.197 on Metal4, 0.194 on Metal5, 0.150 on TopMetal1 and 0.125 on
# TopMetal2, about 0.200 on average. The sign-off scales extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the estimates are scaled the same way. The platform's resistances stay, since with them
# the placement estimate on the routed database came within 0.07 ns of the extracted slack on average.
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer, resistance (kohm/um) and extracted capacitance (pF/um)
# The platform gives the two top layers no resistance, so theirs is the LEF's sheet resistance at minimum width.
set layers {
  Metal2     2.53519e-3  1.389e-4
  Metal3     1.54329e-3  1.900e-4
  Metal4     6.31424e-4  1.973e-4
  Metal5     6.84051e-4  1.944e-4
  TopMetal1  1.28e-5     1.501e-4
  TopMetal2  7.25e-6     1.250e-4
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259e-3 -capacitance [expr {$scale * 2.00e-4}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-3 -capacitance [expr {$scale * 1.44812e-4}]
}
