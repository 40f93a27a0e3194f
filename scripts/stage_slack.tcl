source [file join [file dirname [info script]] .. flow load_corners.tcl]

set stage $::env(SLACK_STAGE)
set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $backend/$stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $backend/$stage.spef

# WORST SETUP AND HOLD
set slacks {}
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} { error "stage_slack: no $delay path in $stage" }
    lappend slacks [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
lassign $slacks setup setup_end hold hold_end
puts [format "SLACK %s %s %s setup_ps %.1f hold_ps %.1f" $stage [lindex $corners 0] $MODE $setup $hold]
puts "SLACK_END $stage [lindex $corners 0] $MODE setup $setup_end hold $hold_end"
