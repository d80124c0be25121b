# Wire parasitics for the estimates

# Scale the estimates to sign-off's corners
# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. On the routed
# design, nets over 0.1 pF came out 1.26 times their global-route estimate and
# nets over 0.02 pF 1.06 times (run final-1), and the platform's Metal5 figure is
# half that of Metal4, so the slow corner takes 1.3 times the platform's values
# with Metal5 at the Metal4 figure. The fast corner takes 0.88 times the
# platform's values, which keeps hold pessimistic.
set slow_scale 1.3
set fast_scale 0.88
set layer_capacitance {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
set layer_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
foreach rc_corner $corners {
  set scale [set ${rc_corner}_scale]
  set_layer_rc -corner $rc_corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {layer capacitance} $layer_capacitance {
    if {$rc_corner eq "slow" && $layer eq "Metal5"} {
      set capacitance [dict get $layer_capacitance Metal4]
    }
    set_layer_rc -corner $rc_corner -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $rc_corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $rc_corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]

  # Take the technology's resistance for each via cut, as extraction does
  foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
    set_layer_rc -corner $rc_corner -via $via -resistance $resistance
  }
}
