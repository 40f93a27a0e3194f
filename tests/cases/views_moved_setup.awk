# Bad timing view for the arc check: the setup of s_axis_tdata[0] to clk_core at ideal slews is
# 5 ps later than the layout gives.
/pin\("s_axis_tdata\[0\]"\)/ { in_pin = 1 }
in_pin && /timing_type : setup_rising/ { in_setup = 1 }
in_setup && match($0, /values\("-?[0-9.]+/) {
    value = substr($0, RSTART + 8, RLENGTH - 8) + 5
    $0 = substr($0, 1, RSTART + 7) value substr($0, RSTART + RLENGTH)
    in_pin = 0
    in_setup = 0
}
{ print }
