source [file join [file dirname [info script]] load.tcl]

read_db $build/4_2_repair.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_placement
improve_placement
check_placement -verbose
save_stage 4_3_detail_place

estimate_parasitics -placement
source $flow_dir/../scripts/report_placement.tcl
