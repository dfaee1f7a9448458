create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay -clock core_clk 470 [get_ports host_req_valid]
set_input_delay -clock core_clk 470 [get_ports host_req_header*]
