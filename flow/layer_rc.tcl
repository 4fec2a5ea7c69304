# wire parasitics of the estimates
# Fitted net by net to sign-off's extraction of the routed chip of run r007
# (the kit's rules, typical corner). Sign-off scales capacitance by 1.12 at
# the slow corner and 0.88 at the fast one and leaves resistance as it is,
# and so do the estimates here. Layer values are per micron of global
# route, and the cut resistance covers the pin vias that the global route
# counts, so it is below the technology LEF's 20 ohm. Wire values are per
# micron of Steiner tree, with the vias of a net of 300 um to 1 mm folded
# into the resistance. Capacitance is in fF/um, resistance in ohm/um or
# ohm per cut.
set ::wire_corner_scale {slow 1.12 fast 0.88}
set layer_capacitance {Metal2 0.123 Metal3 0.147 Metal4 0.169 Metal5 0.158}
set layer_resistance 0.47
set cut_resistance 16.0
set signal_wire {1.2 0.178}
set clock_wire {1.3 0.176}

foreach corner [sta::scenes] {
  set scale 1.0
  if {[dict exists $::wire_corner_scale $corner]} {
    set scale [dict get $::wire_corner_scale $corner]
  }
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$layer_resistance * 1e-3}] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
  foreach cut {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $cut -resistance [expr {$cut_resistance * 1e-3}]
  }
  lassign $signal_wire resistance capacitance
  set_wire_rc -corner $corner -signal -resistance [expr {$resistance * 1e-3}] \
    -capacitance [expr {$capacitance * $scale * 1e-3}]
  lassign $clock_wire resistance capacitance
  set_wire_rc -corner $corner -clock -resistance [expr {$resistance * 1e-3}] \
    -capacitance [expr {$capacitance * $scale * 1e-3}]
}
