# CLOCKS
# Both inputs are leaves of core_clk in the block.
create_clock -name core_clk -period 1176 [get_ports {clk_doorbell clk_csr}]
set_clock_uncertainty -setup 35 [get_clocks core_clk]

# TAPS
# The row taps arrive late in the read-modify-write cycle: about 380 ps of the period after the SRAM
# read in the frozen layout at the slow corner. The other taps are flop outputs.
set row_inputs [get_ports {old_row_tap*}]
set_input_delay 380 -clock core_clk $row_inputs

# The slot count's next value arrives last: its frozen path from the mailbox's ready input leaves about
# 150 ps for the correction after it.
set count_inputs [get_ports {reserved_next*}]
set_input_delay 880 -clock core_clk $count_inputs
set_input_delay 150 -clock core_clk [remove_from_collection [all_inputs] [concat $row_inputs $count_inputs [get_ports {clk_doorbell clk_csr}]]]

# The doorbell's functional loads sit behind the gated doorbell: the notification logic, about 40 pins.
set_output_delay 680 -clock core_clk [get_ports doorbell_applied_n]
set_load 40 [get_ports doorbell_applied_n]
set_output_delay 150 -clock core_clk [get_ports reserved_fixed*]
set_output_delay 200 -clock core_clk [get_ports response_fixed*]
