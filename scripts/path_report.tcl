source [file join [file dirname [info script]] .. flow load_corners.tcl]

set corner [lindex $corners 0]
set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database $::env(PATH_DB)
if {![file exists $database]} { error "path_report: no database $database" }
read_db $database
set ::clock_tree_built 1
read_constraints
read_spef $::env(PATH_SPEF)

# PATHS
# One line a path: slack, stages (cell outputs on the data path), start and end.
# PATH_TO narrows the report to paths that end at the pins it names (an ECO's own logic).
proc path_lines {delay count} {
    set to {}
    if {[info exists ::env(PATH_TO)] && $::env(PATH_TO) ne ""} {
        set to [list -to [get_pins $::env(PATH_TO)]]
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$to]
    if {![llength $ends]} { error "path_report: no $delay path in $::MODE at $::corner" }
    set rows {}
    foreach end $ends {
        set stages 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
        }
        lappend rows [list [get_property $end slack] $stages \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slack stages start finish
        puts [format "PATH %s %s %s slack %.1f stages %d from %s to %s" \
            $::MODE $::corner $delay $slack $stages $start $finish]
    }
}

set setup_count [expr {[info exists ::env(PATH_SETUP_COUNT)] ? $::env(PATH_SETUP_COUNT) : 5}]
set hold_count [expr {[info exists ::env(PATH_HOLD_COUNT)] ? $::env(PATH_HOLD_COUNT) : 1}]
if {$setup_count > 0} { path_lines max $setup_count }
if {$hold_count > 0} { path_lines min $hold_count }

# CLOCK LATENCY
# Arrival of clk_core at the clock pins of the clock gates and the SRAMs, as range over each kind.
proc latency_range {label pins} {
    if {![llength $pins]} { error "path_report: no $label clock pins" }
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    if {$low eq ""} { error "path_report: no arrival at $label clock pins" }
    puts [format "LATENCY %s %s %s pins %d min %.1f max %.1f" $::MODE $::corner $label [llength $pins] $low $high]
}

if {[info exists ::env(PATH_LATENCY)] && $::env(PATH_LATENCY)} {
    latency_range clock_gate [get_pins -hierarchical -filter "lib_pin_name == CLK" -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
    latency_range sram [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
}
