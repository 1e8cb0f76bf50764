# ============================================================================
# pins.tcl : port sides by interface
# ============================================================================

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set south_half [expr {$die_width / 2.0}]

# TS in on the west edge at mid height, next to the ingress
set_io_pin_constraint -region left:[expr {$die_height / 3.0}]-[expr {2.0 * $die_height / 3.0}] \
  -pin_names [port_names ts_in_*]

# TS out on the east edge below the delay-buffer banks, next to the egress
set_io_pin_constraint -region right:0-[expr {$bank_y - $macro_halo}] \
  -pin_names [port_names ts_out_*]

# AHB-Lite, clocks and resets on the west half of the south edge
set_io_pin_constraint -region bottom:0-$south_half \
  -pin_names [concat [port_names ahb_*] [port_names {core_clk core_rst_n}]]

# Test ports on the east half of the south edge
set_io_pin_constraint -region bottom:$south_half-$die_width \
  -pin_names [port_names test_*]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
