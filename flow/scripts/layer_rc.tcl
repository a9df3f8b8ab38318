# Layer RC for the flow's estimates

# Start from the platform's values, then set each corner's wire capacitance from the sign-off extraction
# The per-layer values are a least-squares fit of the nominal extraction of route-1 (154,665 nets)
# against each net's routed length per layer. The platform's table is 15 to 20% high on Metal2 to
# Metal4 and about half the extracted value on Metal5, so global-route estimates read long nets
# 27% low. The sign-off scales the nominal capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one. Resistance stays at the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

set nominal_capacitance {
  Metal2 1.401E-04
  Metal3 1.585E-04
  Metal4 1.424E-04
  Metal5 1.560E-04
}
set platform_resistance {
  Metal2 2.53519E-03
  Metal3 1.54329E-03
  Metal4 6.31424E-04
  Metal5 6.84051E-04
}
set signal_capacitance 1.498E-04
set clock_capacitance 1.531E-04

foreach {corner scale} {slow 1.12 fast 0.88} {
  dict for {layer capacitance} $nominal_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $platform_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$signal_capacitance * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {$clock_capacitance * $scale}]
}
