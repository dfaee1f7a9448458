# CLOCKS
# The tester drives both clocks at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 -waveform {0 5000} [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Ideal until the flow sets ::clock_tree_built after the tree is built, then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# scan_en is not held here. Held at 1, it would stop every clock edge at the clock gates in the timer, and
# the registers behind them, most of the design, would go untimed. Left free, the mode times every
# register: the scan paths through SI, which scan_en selects while the chains shift, and the functional
# paths through D, which are then timed at the shift period and add no miss.
# Scan shift: the reset synchronisers are bypassed, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]
# Both resets are synchronous and reach the flops through D, which a scan flop ignores while scan_en is 1,
# and every clock gate is held open by its SE pin. A reset during shift therefore leaves the chains as
# they are. The tester holds both resets released while the chains shift, and these lines state that
# hold, so that the reset pins, which the bypass joins to the logic without a synchroniser in this mode,
# are not taken as unsynchronised inputs of the shift mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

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

# CORE_CLK: DATAPATH PORTS
set inputs [get_ports {host_req_valid host_req_header* host_req_data* host_req_be* host_cpl_ready
    db_notify_ready mbox_out_ready mbox_in_valid mbox_in_data*}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {host_req_ready host_cpl_valid host_cpl_header* host_cpl_data* db_notify_valid
    db_notify_data* mbox_out_valid mbox_out_data* mbox_in_ready}]
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

# CORE_CLK: RESET, TEST AND SCAN
# Chains 0 to 14 hold core flops and chain 15 the fabric flops.
set inputs [get_ports {core_rst_n test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

# FABRIC_CLK: AHB-LITE
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric -max 3000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 3000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# FABRIC_CLK: RESET AND SCAN
set inputs [get_ports {fabric_rst_n scan_in[15]}]
set_input_delay {*}$fabric -max 3000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 3000 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[15]]

# SCAN ENABLE
# The tester changes scan_en only between shift and capture, with both clocks stopped, and holds it through
# each. It is therefore a static input of both domains, as the resets are in the functional mode: it
# carries no input delay and gets the crossings' bound of 1 ns to every register it reaches, in either
# domain, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# The hold side of the same static input.
set_false_path -hold -from [get_ports scan_en]

# CROSSINGS
# While shifting, every scan flop takes its scan input and no chain runs between the domains, so the paths
# between the clocks are functional crossings that carry nothing. They keep the functional bound of 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The two trees are balanced apart; hold on these idle crossings is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The two trees are balanced apart; hold on these idle crossings is not checked.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
