# CLOCKS
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 -waveform {0 1000} [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Ideal until the flow sets ::clock_tree_built after the tree is built, then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional operation: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the reset synchronisers are in the path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 4.0 [get_ports {host_req_ready host_cpl_valid host_cpl_header* host_cpl_data*}]
set_load 6.0 [get_ports {db_notify_valid db_notify_data*}]
set_load 10.0 [get_ports {mbox_out_valid mbox_out_data* mbox_in_ready}]
set_load 4.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_load 4.0 [get_ports scan_out*]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# CORE_CLK: HOST REQUEST
set inputs [get_ports {host_req_valid host_req_header* host_req_data* host_req_be*}]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 470 [get_ports host_req_ready]
set_output_delay {*}$core -min 0 [get_ports host_req_ready]

# CORE_CLK: COMPLETION
set outputs [get_ports {host_cpl_valid host_cpl_header* host_cpl_data*}]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 470 [get_ports host_cpl_ready]
set_input_delay {*}$core -min 0 [get_ports host_cpl_ready]

# CORE_CLK: DOORBELL NOTIFICATION
set outputs [get_ports {db_notify_valid db_notify_data*}]
set_output_delay {*}$core -max 530 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 530 [get_ports db_notify_ready]
set_input_delay {*}$core -min 0 [get_ports db_notify_ready]

# CORE_CLK: MAILBOX OUT
set outputs [get_ports {mbox_out_valid mbox_out_data*}]
set_output_delay {*}$core -max 640 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 640 [get_ports mbox_out_ready]
set_input_delay {*}$core -min 0 [get_ports mbox_out_ready]

# CORE_CLK: MAILBOX IN
set inputs [get_ports {mbox_in_valid mbox_in_data*}]
set_input_delay {*}$core -max 640 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 640 [get_ports mbox_in_ready]
set_output_delay {*}$core -min 0 [get_ports mbox_in_ready]

# CORE_CLK: TEST AND SCAN
# Chains 0 to 14 hold core flops and chain 15 the fabric flops.
set inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# FABRIC_CLK: AHB-LITE
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric -max 1000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 1000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# FABRIC_CLK: SCAN
set_input_delay {*}$fabric -max 1000 [get_ports scan_in[15]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 1000 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[15]]

# CROSSINGS
# core_clk and fabric_clk are asynchronous. Every path between them ends on a two-flop synchroniser or on a
# holding register whose load follows a synchronised handshake level, so the path is bounded and not held. The
# bound is 0.8 ns, below the 1.0 ns core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold between asynchronous clocks has no meaning; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound in the other direction, for the AHB request level and holding registers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asynchronous inputs that reach only their own two-flop synchronisers, so they carry the
# crossing bound and no input delay.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# An asynchronous input has no hold relation to either clock; the synchronisers retime both edges.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
