# The shift constraints as they were before scan_en was timed: the enable held at 1.
set_case_analysis 1 [get_ports scan_en]
