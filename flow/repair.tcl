source [file join [file dirname [info script]] load.tcl]

read_db $build/4_1_global_place.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# Every switching port gets a buffer of its own, which later repairs keep.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
global_connect
save_stage 4_2_repair
