source [file join [file dirname [info script]] .. .. flow load.tcl]

set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set MODE shift
read_constraints
# A bad case changes the constraints here.
if {[info exists ::env(SCAN_ENABLE_EDIT)] && $::env(SCAN_ENABLE_EDIT) ne ""} {
    source $::env(SCAN_ENABLE_EDIT)
}
estimate_parasitics -placement

set failures 0
proc result {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "SCAN_ENABLE pass  $text"
    } else {
        puts "SCAN_ENABLE FAIL  $text"
        incr ::failures
    }
}

# SE PINS IN SHIFT
# Every test-enable pin of the scan flops and the clock gates must be a timed endpoint, for setup
# and hold, of a path from scan_en. The worst pin of each kind is shown with its path.
proc timed {slack} { expr {$slack ne "" && abs($slack) < 1e6} }

foreach kind {SDFH* ICG*} name {"scan flop" "clock gate"} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $kind" *] -filter "lib_pin_name == SE"]
    set count [llength $pins]
    set untimed 0
    set worst ""
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![timed $setup] || ![timed $hold]} {
            incr untimed
        } elseif {$worst eq "" || $hold < $worst_hold} {
            set worst $pin
            set worst_hold $hold
        }
    }
    result {$count > 0 && $untimed == 0} "$name SE pins timed in shift: [expr {$count - $untimed}] of $count"
    if {$worst eq ""} continue

    set startpoints {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -to $worst -path_delay $delay] 0]
        if {$path eq ""} continue
        lappend startpoints [get_full_name [get_property $path startpoint]]
        puts [format "SCAN_ENABLE       %s %s slack %.1f ps" [get_full_name $worst] \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
    result {$startpoints eq {scan_en scan_en}} "$name [get_full_name $worst] timed from scan_en for setup and hold"
    report_checks -from [get_ports scan_en] -to $worst -path_delay min_max -format full_clock
}

if {$failures} {
    puts "SCAN_ENABLE FAIL  $failures checks failed on $stage"
    exit 1
}
puts "SCAN_ENABLE PASSED on $stage"
