source [file join [file dirname [info script]] load_corners.tcl]

read_db $backend/5_2_route.odb
set ::clock_tree_built 1
read_constraints {func shift}
read_spef $backend/5_2_route.spef
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

# STARTING POINT
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
# Sign-off's extracted slews read up to 5% above the router's own, so 10% of each limit is kept.
repair_design_held -case_ports -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Cells that kept their master are locked through legalization, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# REROUTE
# Every net whose pins changed, or whose cells moved, loses its wires and is routed again.
set touched [dict create]
set added 0
set changed 0
set cells_after 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    incr cells_after
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] eq $now} continue
        incr changed
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set removed [expr {[dict size $cells_before] - ($cells_after - $added)}]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $added cells added, $changed changed or moved, $removed removed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $backend/5_3_eco_drc.rpt

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage 5_3_eco

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend/5_3_eco.spef
read_spef $backend/5_3_eco.spef

# REPORTS
report_slacks
report_design_area
