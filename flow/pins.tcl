# PINS BY EDGE
# Input stream from the channelizer on the north edge, output stream to the
# decoder array on the south edge, clocks, resets and scan on the west edge.
proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}

set_io_pin_constraint -region top:* -pin_names [port_names in_*]
set_io_pin_constraint -region bottom:* -pin_names [port_names out_*]
set_io_pin_constraint -region left:* -pin_names [concat \
  [port_names *_clk] [port_names *_rst_n] [port_names scan_*]]
