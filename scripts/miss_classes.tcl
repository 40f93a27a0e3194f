# CLASSES
# One rule a line: class, startpoint pattern, endpoint pattern. Patterns are regular expressions
# on full names with the backslashes of escaped brackets taken out; an empty pattern matches any
# name. The first rule that matches both points wins, and an endpoint that none matches is "other".
# A unit's logic sits in front of its own registers, so units are found by the endpoint first and
# by the startpoint only after every endpoint rule. The SRAM wrappers register the read word next
# to the macro, so a read bus starts at those registers (rdata) rather than at the macro pins.
set rules {
    scan_enable        {^scan_en$}                                  {}
    ports              {^(s_axis_|m_axis_|slot_start$)}             {}
    ports              {}                                           {^(s_axis_|m_axis_)}
    clock_gate_enable  {}                                           {\.u_icg(_copy_\d+)?/ENA$}
    sram_read          {\.u_macro/}                                 {}
    sram_read          {^(u_channel_\d|u_weight_\d|u_gram)\.rdata\[} {}
    factor_broadcast   {^u_solve\.factor_(re|im|sum)\[}             {}
    factor_broadcast   {}                                           {^u_solve\.factor_(re|im|sum)\[}
    rail               {}                                           {^u_balance\.(u_rail|eco_rail)}
    factor_unit        {}                                           {^u_factor\.}
    lane_mac           {}                                           {^u_solve\.g_lane\[\d+\]\.u_lane\.}
    power_square       {}                                           {^u_power_scan\.}
    balance_multiplier {}                                           {^u_balance\.}
    egress_product     {}                                           {^u_egress\.}
    control            {}                                           {^u_ctrl\.}
    registers          {}                                           {^u_regs\.}
    rail               {^u_balance\.(u_rail|eco_rail)}              {}
    factor_unit        {^u_factor\.}                                {}
    lane_mac           {^u_solve\.g_lane\[\d+\]\.u_lane\.}          {}
    power_square       {^u_power_scan\.}                            {}
    balance_multiplier {^u_balance\.}                               {}
    egress_product     {^u_egress\.}                                {}
    control            {^u_ctrl\.}                                  {}
    registers          {^u_regs\.}                                  {}
}

# INPUTS
foreach name {MISS_DB MISS_CLOCKED} {
    if {![info exists ::env($name)]} { error "miss_classes: $name is not set" }
}
set database $::env(MISS_DB)
if {![file isfile $database]} { error "miss_classes: no database $database" }
set spef [expr {[info exists ::env(MISS_SPEF)] ? $::env(MISS_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { error "miss_classes: no parasitics $spef" }
set base_file [expr {[info exists ::env(MISS_BASE)] ? $::env(MISS_BASE) : ""}]
if {$base_file ne "" && ![file isfile $base_file]} { error "miss_classes: no base list $base_file" }

source [file join [file dirname [info script]] .. flow load_corners.tcl]

set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $database
if {[llength [[ord::get_db_block] getInsts]] == 0} { error "miss_classes: $database holds no instances" }
set ::clock_tree_built $::env(MISS_CLOCKED)
read_constraints
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set period [get_property [get_clocks clk_core] period]
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$worst eq "" || abs($worst) > 1e6} { error "miss_classes: no timed setup path in $database" }
puts [format "MISS_RUN db %s corner %s mode %s clk_core_ps %.1f clocked %s parasitics %s worst_ps %.1f" \
    $database [lindex $corners 0] $MODE $period $::clock_tree_built \
    [expr {$spef ne "" ? "spef" : "placement"}] $worst]

# FAILING ENDPOINTS
# An endpoint can appear in more than one path group, so the worst path of each is kept.
set ends [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
    dict set ends $end [list $slack [get_full_name [get_property $path startpoint]]]
}

# BASE RUN
# MISS_BASE is the endpoint list of an earlier run (as MISS_LIST writes it). An endpoint that fails
# here but not there goes to class recovery instead of its own: the Vt swaps of leakage recovery
# change masters and keep every name, so no name rule can find them.
set base [dict create]
if {$base_file ne ""} {
    set channel [open $base_file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} { dict set base [lindex $line 1] [lindex $line 0] }
    }
    close $channel
    if {![dict size $base]} { error "miss_classes: base list $base_file is empty" }
}

# CLASSIFY
# A recovered end is also kept under its own class in recovered, to show where the swaps hurt.
set classes [dict create]
set recovered [dict create]
set unmatched {}
dict for {end record} $ends {
    lassign $record slack start
    set class other
    set start_plain [string map {\\ {}} $start]
    set end_plain [string map {\\ {}} $end]
    foreach {name from to} $rules {
        if {($from eq "" || [regexp $from $start_plain]) && ($to eq "" || [regexp $to $end_plain])} {
            set class $name
            break
        }
    }
    if {$class eq "other"} { lappend unmatched [list $slack $start $end] }
    if {$base_file ne "" && ![dict exists $base $end]} {
        dict lappend recovered $class [list $slack $start $end]
        set class recovery
    }
    dict lappend classes $class [list $slack $start $end]
}

# CLASS TABLE
set order {}
if {$base_file ne ""} { lappend order recovery }
foreach {name from to} $rules {
    if {$name ni $order} { lappend order $name }
}
lappend order other

# One line a class: count, worst and total negative slack. Returns {count worst tns}.
proc class_line {tag class rows} {
    set tns 0.0
    set worst 0.0
    foreach row $rows {
        set tns [expr {$tns + [lindex $row 0]}]
        set worst [expr {min($worst, [lindex $row 0])}]
    }
    puts [format "%s %-18s endpoints %5d worst_ps %7.1f tns_ps %9.1f" $tag $class [llength $rows] $worst $tns]
    list [llength $rows] $worst $tns
}

set total_count 0
set total_tns 0.0
set total_worst 0.0
foreach class $order {
    set rows [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
    lassign [class_line MISS $class $rows] count worst tns
    incr total_count $count
    set total_tns [expr {$total_tns + $tns}]
    set total_worst [expr {min($total_worst, $worst)}]
}
puts [format "MISS %-18s endpoints %5d worst_ps %7.1f tns_ps %9.1f" total $total_count $total_worst $total_tns]

if {$base_file ne ""} {
    foreach class [lrange $order 1 end] {
        if {[dict exists $recovered $class]} { class_line MISS_RECOVERY $class [dict get $recovered $class] }
    }
    set worse 0
    dict for {end record} $ends {
        if {[dict exists $base $end] && [lindex $record 0] < [dict get $base $end] - 0.5} { incr worse }
    }
    puts "MISS_BASE failing_before [dict size $base] failing_again_worse_by_0.5ps $worse"
}

# WORST PATHS A CLASS
foreach class $order {
    if {![dict exists $classes $class]} continue
    foreach row [lrange [lsort -real -index 0 [dict get $classes $class]] 0 2] {
        lassign $row slack start end
        puts [format "MISS_PATH %s slack %.1f from %s to %s" $class $slack $start $end]
    }
}

# SLACK BINS
set bins {-60 0 -30 0 -10 0 0 0}
dict for {end record} $ends {
    set slack [lindex $record 0]
    foreach bound {-60 -30 -10 0} {
        if {($bound == 0 && $slack < 0) || ($bound != 0 && $slack <= $bound)} {
            dict incr bins $bound
            break
        }
    }
}
puts [format "MISS_BINS (-inf,-60] %d (-60,-30] %d (-30,-10] %d (-10,0) %d" \
    [dict get $bins -60] [dict get $bins -30] [dict get $bins -10] [dict get $bins 0]]

# UNMATCHED
foreach row [lrange [lsort -real -index 0 $unmatched] 0 19] {
    lassign $row slack start end
    puts [format "MISS_OTHER slack %.1f from %s to %s" $slack $start $end]
}

# ENDPOINT LIST
# MISS_LIST names a file for every failing endpoint and its slack, the base of a later run.
if {[info exists ::env(MISS_LIST)] && $::env(MISS_LIST) ne ""} {
    set channel [open $::env(MISS_LIST) w]
    dict for {end record} $ends {
        puts $channel [list [format %.1f [lindex $record 0]] $end]
    }
    close $channel
}

# WORST PATH IN FULL
if {[info exists ::env(MISS_DETAIL)] && $::env(MISS_DETAIL)} {
    report_checks -path_delay max -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
}
