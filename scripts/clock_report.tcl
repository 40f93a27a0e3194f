source [file join [file dirname [info script]] .. flow load_corners.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set corner [lindex $corners 0]
set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

if {![file exists $::env(CLOCK_DB)]} { error "clock_report: no database $::env(CLOCK_DB)" }
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock-path slew limit is caught as the constraints set it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} { set ::clock_slew_limit $word; break }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_constraints

# A bad case from tests/cases edits the loaded design here.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# TREE
# Every pin that clk_core reaches from its port, through buffers, inverters and clock gates, up
# to the register and SRAM clock pins.
proc sta_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sinks {}
set tree_pins [list [get_ports clk_core]]
set todo [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set pin [sta_pin $iterm]
        if {![llength $pin]} continue
        lappend tree_pins $pin
        if {[$iterm isOutputSignal]} continue
        # Every SRAM pin on the tree is a clock pin, also where its Liberty has no check on it.
        if {[get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $pin
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
    }
}

# INSERTION AND SKEW
# Late arrivals of the rising edge at the one corner of the session, derates included, from the
# clk_core pin. The SRAM clock pins count as sinks, because sign-off's own figures leave them out.
set failures 0
set missing 0
set earliest 1e30
set latest -1e30
set macro_earliest 1e30
set macro_latest -1e30
set macros 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        if {[incr missing] <= 10} { puts "CLOCK FAIL no clock arrives at [get_full_name $pin]" }
        continue
    }
    if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
    if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        incr macros
        set macro_earliest [expr {min($macro_earliest, $arrival)}]
        set macro_latest [expr {max($macro_latest, $arrival)}]
    }
}
set failures $missing
if {[llength $sinks] == 0 || $macros == 0} {
    puts "CLOCK FAIL found [llength $sinks] sinks and $macros SRAM clock pins on clk_core"
    incr failures
}
set label "CLOCK $corner $MODE"
if {[llength $sinks] > $missing} {
    set skew [expr {$latest - $earliest}]
    puts [format "%s sinks %d (SRAM pins %d), insertion %.1f ps at %s" $label [llength $sinks] $macros $latest $latest_pin]
    puts [format "%s earliest %.1f ps at %s, skew %.1f ps" $label $earliest $earliest_pin $skew]
    if {$macros} {
        puts [format "%s SRAM clock pins %.1f to %.1f ps" $label $macro_earliest $macro_latest]
    }
    if {$latest > $insertion_limit} {
        puts [format "%s FAIL insertion %.1f ps over %.0f ps" $label $latest $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "%s FAIL skew %.1f ps over %.0f ps" $label $skew $skew_limit]
        incr failures
    }
}

# SLEW
if {$clock_slew_limit eq ""} {
    puts "$label no clock-path slew limit in the constraints"
} else {
    set worst 0.0
    set over 0
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$slew > $clock_slew_limit} {
            if {[incr over] <= 10} { puts [format "%s FAIL slew %.1f ps at %s" $label $slew [get_full_name $pin]] }
        }
    }
    puts [format "%s slew at %d tree pins, worst %.1f ps at %s, limit %s ps" $label [llength $tree_pins] $worst $worst_pin $clock_slew_limit]
    if {$over} {
        puts "$label FAIL $over pins over the slew limit"
        incr failures
    }
}

if {$failures} {
    puts "$label FAIL"
    exit 1
}
puts "$label PASS"
