# =============================================================================
# layer_rc.tcl - top wire parasitics fitted to sign-off extraction
# =============================================================================

# The platform's layer values come from small blocks. On the top, Metal5
# signals run between the horizontal supply straps, and R39's routed nets
# carried 0.204 fF/um there at the slow corner against the platform's
# 0.086. Its global route read -1.637 ns as +0.081 ns. The capacitances
# below were fitted over the 3,556 nets above 50 fF, per layer of their
# global-route guides. They are the typical fit times sign-off's corner
# scale (1.12 at the slow corner, 0.88 at the fast one). Wire resistance
# stays the platform's. Cuts take the technology LEF's 20 ohm, as sign-off's
# extraction does, against the platform's 2 ohm.

# Resistance in kohm/um and typical capacitance in pF/um
set layer_rc {
  Metal2 2.53519e-3 1.69e-4
  Metal3 1.54329e-3 1.83e-4
  Metal4 6.31424e-4 1.48e-4
  Metal5 6.84051e-4 1.82e-4
}
set corner_scale {slow 1.12 fast 0.88}

foreach {corner scale} $corner_scale {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
}
