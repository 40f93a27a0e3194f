source [file join [file dirname [info script]] load_corners.tcl]

read_db $backend/5_1_cts.odb
set ::clock_tree_built 1
read_constraints {func shift}
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on M2 to M7, below the M8 and M9 supply mesh. Upper clock levels take M6 and M7.
# Without -allow_congestion the route stops on overflow, which fails the stage.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $backend/5_2_congestion.rpt

# Repair on global routes. Slack here was 20 to 45 ps worse than after detailed routing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing there; it stays for a
# kit that has them.
repair_antennas
check_antennas

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $backend/5_2_route_drc.rpt
check_antennas

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 5_2_route

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend/5_2_route.spef
read_spef $backend/5_2_route.spef

# REPORTS
report_slacks
report_design_area
