# Constraints with a clock-path slew limit of 15 ps, which the leaves of the tree do not meet.
set_max_transition -clock_path 15 [get_clocks clk_core]
