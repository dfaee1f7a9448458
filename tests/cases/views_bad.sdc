create_clock -name core_clk -period 1176.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
create_clock -name fabric_clk -period 2000.0000 [get_ports {fabric_clk}]
set_propagated_clock [get_clocks {fabric_clk}]
# host_req_valid misspelt, so no port matches
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max [get_ports {host_req_vaild}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max [get_ports {host_cpl_valid}]
