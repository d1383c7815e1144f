# WIRE PARASITICS FOR THE ESTIMATES
# Per-layer resistance (kohm/um) and capacitance (pF/um) for each corner, fitted by least squares
# to the sign-off extraction of run 43's routed database (63,180 signal and clock nets, the
# kit's maximum rules at the slow corner and its minimum rules at the fast one): each net's
# extracted wire capacitance and total resistance against its routed length on each layer and
# its cuts. The platform's single set is close to the fast corner but reads met1 and met2 at
# about half the slow corner's resistance and met2 and met4 about a quarter low in capacitance,
# so the repairs after placement, the tree and the global route saw edges that sign-off then
# timed as slew misses (3,217 before run 43's ECO). Cut resistances are the kit's, which the fit
# reproduced within 8%. li1 and met5 carry no routed signal and keep the platform's values.
set layer_rc {
  slow {
    met1 {1.672e-03 1.997e-04}
    met2 {1.669e-03 1.840e-04}
    met3 {2.319e-04 2.435e-04}
    met4 {2.332e-04 1.894e-04}
  }
  fast {
    met1 {9.409e-04 1.658e-04}
    met2 {9.389e-04 1.434e-04}
    met3 {1.268e-04 1.994e-04}
    met4 {1.276e-04 1.613e-04}
  }
}
set cut_resistance {mcon 9.3e-03 via 4.5e-03 via2 3.41e-03 via3 3.41e-03 via4 0.38e-03}

# Placement estimates take signal wires at the routed database's mix of layers (met1 30%, met2 36%,
# met3 27% and met4 7% of the length), and clock wires on met3.
set signal_rc {
  slow {1.182e-03 2.051e-04}
  fast {6.636e-04 1.665e-04}
}

foreach corner $::env(CORNERS) {
  if { ![dict exists $layer_rc $corner] } {
    utl::error FLW 998 "No wire parasitics for corner $corner."
  }
  set_layer_rc -corner $corner -layer li1 -resistance 7.176e-02 -capacitance 1.499e-04
  set_layer_rc -corner $corner -layer met5 -resistance 1.781e-05 -capacitance 1.54087e-04
  dict for {layer values} [dict get $layer_rc $corner] {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
  dict for {cut resistance} $cut_resistance {
    set_layer_rc -corner $corner -via $cut -resistance $resistance
  }
  lassign [dict get $signal_rc $corner] resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
  set_wire_rc -corner $corner -clock -layer met3
}
