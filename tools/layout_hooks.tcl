# ============================================================================
# layout_hooks.tcl : commands of laypnr's own, behind procs of the flow
# ============================================================================
# The layout scripts in flow/ use OpenROAD's commands. Where a stage needs a
# command that only laypnr has, it calls one of these procs, which the
# Makefile names in LAYOUT_HOOKS.

# Crowded places of an early global route, written to FILE
proc congestion_places {file} {
  check_routability -allow_congestion -report_file $file
}

# Repair of setup, hold and design rules on the routed and extracted design,
# in at most ROUNDS rounds, each routed from layer BOTTOM to TOP and
# extracted again with the RULES file. DESIGN_ARGS go to design-rule repair.
# With a PIN_VIA_LAYER, vias on that layer stay inside the cells' pins.
# Hold repair mends only the ends below HOLD_MARGIN. By default it also pads
# ends that meet the margin narrowly, which at a margin of 13 ps put 2,414
# hold buffers on scan inputs for two ends below it.
proc repair_routed {rounds setup_margin hold_margin rules bottom top design_args {pin_via_layer {}}} {
  set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
  if {$pin_via_layer ne ""} {
    lappend route_args -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_missed_only] \
    -design_args $design_args \
    -route_args $route_args
}
