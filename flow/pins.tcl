source flow/setup.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set corridor_left [expr {$centre - 90}]
set corridor_right [expr {$centre + 90}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# pixel input and core clock, south centre
set_io_pin_constraint -region bottom:$corridor_left-$corridor_right \
  -pin_names [concat clk rst_n [port_names in_*]]

# pixel output, north centre
set_io_pin_constraint -region top:$corridor_left-$corridor_right \
  -pin_names [port_names out_*]

# register port and test pins, west
set_io_pin_constraint -region left:* \
  -pin_names [concat reg_clk reg_rst_n tck tms tdi tdo trst_n \
                [port_names s_axi_*] [port_names scan_*]]

place_pins -hor_layers Metal3 -ver_layers Metal2

write_db $build/2_3_pins.odb
