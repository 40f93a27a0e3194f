source [file join [file dirname [info script]] load_corners.tcl]

read_db $backend/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
read_spef $backend/5_3_eco.spef
set block [ord::get_db_block]
set db [ord::get_db]

# CANDIDATES
# Each logic cell may go one Vt step up (SLVT to LVT, LVT to RVT). The flavours share their
# layout, so swapMaster keeps every wire. Clock tree cells, fill, taps and macros stay.
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
    }
}

proc higher_vt {name} {
    if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L higher]} { return $higher }
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R higher]} { return $higher }
    return ""
}

# Cells on untimed paths give no slack and stay as they are, since nothing would catch a slew
# that their swap breaks.
proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The Liberty limit at SS is 320 ps; a swapped cell whose output comes within 40 ps of it goes back.
set slew_cap 280.0

proc cell_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Swaps may take slack down to this much at an end that had more, since sign-off extracts anew.
set kept_slack 5.0

proc failing_ends {} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $::kept_slack -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $ends
}

proc worst_slacks {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    list $setup $hold
}

set swapped_from [dict create]

proc is_worse {before end} {
    set name [get_full_name [get_property $end endpoint]]
    expr {![dict exists $before $name] || [get_property $end slack] < [dict get $before $name] - 0.5}
}

proc worse_ends {before} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $::kept_slack -group_path_count 100000 -endpoint_path_count 1] {
        if {[is_worse $before $end]} { lappend ends $end }
    }
    return $ends
}

proc restore {inst} {
    set original [dict get $::swapped_from [$inst getName]]
    if {[[$inst getMaster] getName] eq $original} { return 0 }
    $inst swapMaster [$::db findMaster $original]
    return 1
}

# Every swapped cell on the worst path into an end that is now under the kept slack, and was not
# before or has lost more, goes back to its original master.
proc revert_paths {ends} {
    set reverted 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[dict exists $::swapped_from [$inst getName]]} { incr reverted [restore $inst] }
        }
    }
    return $reverted
}

lassign [worst_slacks] setup_start hold_start
puts [format "Recovery start: setup %.1f ps, hold %.1f ps" $setup_start $hold_start]

# PASSES
# Cells with the most slack go first. Each pass swaps every candidate over its threshold by one
# step, then reverts the swaps on paths that now fail, until none does. Slacks are read for all
# cells before any swap, so the timer updates once a pass.
foreach threshold {200 120 80 50 30 20 12} {
    set before [failing_ends]
    set chosen {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master] || [dict exists $clock_cells [$inst getName]]} continue
        set higher [higher_vt [$master getName]]
        if {$higher eq "" || [$db findMaster $higher] eq "NULL"} continue
        set slack [cell_slack $inst]
        if {$slack eq "" || $slack < $threshold} continue
        lappend chosen $inst $higher
    }
    set previous {}
    foreach {inst higher} $chosen {
        if {![dict exists $swapped_from [$inst getName]]} {
            dict set swapped_from [$inst getName] [[$inst getMaster] getName]
        }
        lappend previous $inst [$inst getMaster]
        $inst swapMaster [$db findMaster $higher]
    }
    set reverted 0
    for {set round 0} {$round < 10} {incr round} {
        set ends [worse_ends $before]
        if {![llength $ends]} break
        incr reverted [revert_paths $ends]
    }
    foreach {inst master} $previous {
        if {[$inst getMaster] ne $master && [cell_slew $inst] > $slew_cap} {
            $inst swapMaster $master
            incr reverted
        }
    }
    # Where reverting along paths did not restore every end, the whole pass is taken back.
    if {[llength [worse_ends $before]]} {
        foreach {inst master} $previous {
            if {[$inst getMaster] ne $master} {
                $inst swapMaster $master
                incr reverted
            }
        }
    }
    lassign [worst_slacks] setup hold
    puts [format "Recovery pass over %d ps: %d swapped, %d reverted, setup %.1f ps, hold %.1f ps" \
        $threshold [expr {[llength $chosen] / 2}] $reverted $setup $hold]
}

lassign [worst_slacks] setup_end hold_end
if {$setup_end < min(0.0, $setup_start) - 0.5 || $hold_end < min(0.0, $hold_start) - 0.5} {
    error [format "recover: slack fell from %.1f / %.1f to %.1f / %.1f ps" $setup_start $hold_start $setup_end $hold_end]
}
save_stage 5_4_recover
file copy -force $backend/5_3_eco.spef $backend/5_4_recover.spef

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
catch {source $flow_dir/../scripts/vt_mix.tcl}
