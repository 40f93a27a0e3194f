source [file join [file dirname [info script]] .. flow load_corners.tcl]

set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "5_4_recover"}]
read_db $backend/$final.odb
read_spef $backend/$final.spef

# CONSTRAINTS
# The functional constraints as the layout was signed off, less the driving cells: each point sets
# the slew or load of its own port, as the view's tables do. Uncertainty belongs to the clock at
# the top and is left out of both.
set ::clock_tree_built 1
set ::MODE func
rename set_driving_cell view_driving_cell
proc set_driving_cell {args} {}
read_sdc $flow_dir/constraints/olkhon_pre.sdc
rename set_driving_cell {}
rename view_driving_cell set_driving_cell
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set points {}
set in [open $::env(VIEWS_POINTS)]
foreach line [split [read -nonewline $in] \n] {
    lappend points $line
}
close $in
set out [open $::env(VIEWS_MEASURED) w]

# PORT TO REGISTER
# Setup and hold keep the derates, which the top applies to delays only. The figure is the worst
# over the registers of the clock: data delay from the port plus the check, less the clock arrival.
proc input_figure {port clock check edge slew} {
    set_input_transition $slew [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst none
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
            -group_path_count 1000 -endpoint_path_count 1] {
        set captured [get_property $path endpoint_clock]
        if {$captured eq "" || [get_name $captured] ne $clock} continue
        if {[string first / [get_full_name [get_property $path endpoint]]] < 0} continue
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set delay [expr {[get_property $path arrival] - $start}]
        set required [get_property $path required]
        set figure [expr {$check eq "setup" ? $delay - ($required - $period) : $required - $delay}]
        if {$worst eq "none" || $figure > $worst} { set worst $figure }
    }
    return $worst
}

foreach point $points {
    lassign $point port clock check edge x
    if {$check ni {setup hold}} continue
    puts $out "$point [input_figure $port $clock $check $edge $x]"
}

# REGISTER TO PORT
# The view's delays carry no derate, since the top derates them again.
unset_timing_derate

proc output_figure {port clock check edge load} {
    set_load $load [get_ports $port]
    set side [expr {$check eq "late" ? "max" : "min"}]
    set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
    if {[llength $path] != 1} { return none }
    set launched [get_property $path startpoint_clock]
    if {$launched eq "" || [get_name $launched] ne $clock} { return none }
    return [get_property $path arrival]
}

foreach point $points {
    lassign $point port clock check edge x
    if {$check ni {late early}} continue
    puts $out "$point [output_figure $port $clock $check $edge $x]"
}
close $out
