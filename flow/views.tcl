source [file join [file dirname [info script]] load_corners.tcl]

set views $::env(VIEWS_BUILD)
set write $::env(VIEWS_WRITE)
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "5_4_recover"}]
read_db $backend/$final.odb
set block [ord::get_db_block]

# The writers open each file with comments that name the tool, its build and the libraries read.
# The hand-off copies drop every comment, so that a file changes only when the design does.
proc drop_comments {path pattern} {
    set in [open $path]
    set lines [split [read -nonewline $in] \n]
    close $in
    set out [open $path w]
    foreach line $lines {
        if {![regexp $pattern $line]} { puts $out $line }
    }
    close $out
}

# One command an entry, with its continuation lines.
proc sdc_commands {path} {
    set in [open $path]
    set commands {}
    set command ""
    foreach line [split [read -nonewline $in] \n] {
        if {$command eq "" && ([string trim $line] eq "" || [string match #* $line])} continue
        append command $line \n
        if {[string index $line end] ne "\\"} {
            lappend commands [string trimright $command \n]
            set command ""
        }
    }
    close $in
    return $commands
}

proc write_commands {path commands} {
    set out [open $path w]
    puts $out "set_units -time ps -capacitance fF"
    foreach command $commands { puts $out $command }
    close $out
}

if {$write eq "constraints"} {
    # CONSTRAINTS OF THE MODE
    # Every corner is loaded, so that each port budget names the register nearest the mean clock
    # arrival at all three, and the timer writes the constraints out as plain SDC.
    foreach corner $corners {
        read_spef -corner $corner $backend/$final.spef
    }
    set ::clock_tree_built 1
    set ::MODE $::env(MODE)
    read_sdc $flow_dir/constraints/olkhon_pre.sdc
    write_sdc -no_timestamp $views/olkhon_pre_$::MODE.raw.sdc

    # A driving cell is written with the library of the first corner, which the other corners
    # don't load, so the library is left out. A derate on an SRAM comes once a corner and is kept
    # once.
    set kept [dict create]
    foreach command [sdc_commands $views/olkhon_pre_$::MODE.raw.sdc] {
        if {[string match set_driving_cell* $command]} {
            regsub { -library \S+} $command {} command
        }
        dict set kept $command 1
    }
    file delete $views/olkhon_pre_$::MODE.raw.sdc
    write_commands $views/olkhon_pre_$::MODE.sdc [dict keys $kept]
}

if {$write eq "constraints" && $::MODE eq "func"} {
    # The timing views are written from the functional constraints without the driving cells,
    # which would otherwise be counted into every arc.
    file mkdir $views/liberty
    write_commands $views/liberty/olkhon_pre_func.sdc \
        [lsearch -all -inline -not -glob [dict keys $kept] set_driving_cell*]

    # ABSTRACT
    # M1 to M7 are closed over the interior. A band of 2 um along the edges keeps the wires beside
    # the pins, so that the top can reach each pin on its track, and M8 and M9 keep their straps.
    write_abstract_lef -edge_detail 2 $views/olkhon_pre.lef
    drop_comments $views/olkhon_pre.lef {^#}

    # NETLISTS
    # The logical netlist leaves out fill, decap and tap cells. The physical one keeps every
    # instance and the supply connections.
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[is_fill [[ord::get_db] findMaster $master]]} { lappend physical $master }
    }
    write_verilog -remove_cells $physical $views/olkhon_pre.v
    write_verilog -include_pwr_gnd $views/olkhon_pre_physical.v
}

if {$write eq "timing"} {
    # TIMING VIEW
    # One corner a session, or the fast view would take the slow clock-to-output.
    set corner [lindex $corners 0]
    read_sdc $views/liberty/olkhon_pre_func.sdc
    read_spef $backend/$final.spef
    write_timing_model -corner $corner -library_name olkhon_pre_$corner $views/olkhon_pre_$corner.lib
    drop_comments $views/olkhon_pre_$corner.lib {^\s*/\*.*\*/\s*$}
}
