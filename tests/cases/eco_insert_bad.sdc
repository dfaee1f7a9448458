# CLOCKS
# Both inputs are leaves of core_clk in the block.
create_clock -name core_clk -period 1176 [get_ports {clk_doorbell clk_csr}]
set_clock_uncertainty -setup 35 [get_clocks core_clk]

# TAPS
# Input delays are the frozen layout's arrivals at the slow corner less the mean flop clock latency of
# 350 ps. The queue macros' read data arrives about 225 ps into the cycle, the flop outputs about 80
to 100.
# The line above is the wrapped tail of the comment before it, which synthesis must refuse.
set read_inputs [get_ports {queue*_read*}]
set_input_delay 230 -clock core_clk $read_inputs

# The slot count's next value arrives last, bit 1 latest: its frozen path from the mailbox's ready
# input leaves about 120 ps for the correction after it.
set_input_delay 900 -clock core_clk [get_ports {reserved_next[0]}]
set_input_delay 945 -clock core_clk [get_ports {reserved_next[1]}]
set_input_delay 935 -clock core_clk [get_ports {reserved_next[2]}]
# The other taps are flop outputs or shallow logic behind them.
set early_inputs [get_ports {last_row_n* read_select_n* bypass_n producer_n* doorbell_n doorbell_run_tap reserved_n*
    upper_arming_n lower_write_n address_n* write_n state_n* csr_run_tap response_next*}]
set_input_delay 100 -clock core_clk $early_inputs

# The doorbell's functional loads sit behind the gated doorbell: the notification logic and the queue
# rows' write data, about 40 pins. The write data needs about 320 ps after it.
set_output_delay 640 -clock core_clk [get_ports doorbell_applied_n]
set_load 40 [get_ports doorbell_applied_n]
set_output_delay 150 -clock core_clk [get_ports reserved_fixed*]
set_output_delay 200 -clock core_clk [get_ports response_fixed*]
