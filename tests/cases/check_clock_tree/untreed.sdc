create_clock -name core_clk -period 947 [get_ports core_clk]
create_clock -name dec_clk -period 1333 [get_ports dec_clk]
set_input_delay -clock core_clk 360 [get_ports in_valid]
set_output_delay -clock dec_clk 600 [get_ports out_valid]
