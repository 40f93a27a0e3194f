# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# RELEASED REGISTERS AND NEXT STATES
# Taps leave released flops about 60 ps after the clock. The released next states arrive late, so
# the cells after them get only the last 300 ps of the cycle.
set_input_delay 60 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 600 -clock clk_core [get_ports {any_over_d gain_write_valid_d}]
set_output_delay 100 -clock clk_core [all_outputs]
set_load 2 [all_outputs]
