# LIBRARIES AND VIEWS
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set backend $::env(BACKEND_BUILD)
set placed $::env(BACKEND_PLACED)
set_thread_count $::env(FLOW_THREADS)

set macros {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CORNERS
# Repair runs with the slow and fast corners loaded together. Reports that must match sign-off's
# own figures load one corner a session (CORNERS=tt, for example).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
set corner_libs [dict create]
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    # The SRAM views exist at the typical corner only; the constraints derate them.
    foreach macro $macros {
        dict lappend corner_libs $corner $lib_dir/$macro.lib
    }
    foreach file [dict get $corner_libs $corner] {
        read_liberty -corner $corner $file
    }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL DHL* DLL*}
set_dont_use $dont_use_cells

# CLOCK CELLS
# The tree is SLVT. An RVT tree is about a quarter slower at SS than LVT, and the LVT tree of
# this block reached 394 ps of insertion against the 350 ps limit; the flops stay RVT.
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set trunk_buffer BUFx24_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_SL

# MODES
# Without an argument the constraints of $MODE (func unless set) are read, as sign-off reads one
# mode a session. The repair stages read {func shift}: each mode then has its own scenes at the
# loaded corners (ss and ff for func, shift_ss and shift_ff), and repair sees them all. func stays
# the mode of commands.
proc read_constraints {{modes ""}} {
    set sdc $::flow_dir/constraints/olkhon_pre.sdc
    if {$modes eq ""} {
        read_sdc $sdc
    }
    foreach mode $modes {
        set_mode $mode
        set ::MODE $mode
        if {$mode ne [lindex $modes 0] && ![llength [get_scenes -modes $mode]]} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
            }
        }
        read_sdc $sdc
    }
    if {[llength $modes]} {
        set_mode [lindex $modes 0]
        set ::MODE [lindex $modes 0]
    }
    source $::platform/setRC.tcl
    # The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above.
    set_wire_rc -clock -layer M5
    # M8 and M9 have no resistance in the platform, which stops any drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Sign-off reads slews on every net, those that case analysis holds constant included, but this
# timer computes none on a held net. scan_en is free in shift, so its tree is repaired there.
# test_mode is held in both modes and runs from the scan pins to both reset synchronizers, so its
# hold in func is lifted for the electrical repair and put back for timing.
proc repair_design_held {args} {
    set held [get_ports test_mode]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}

# Worst slack and hold over all scenes, then each scene's own.
proc report_slacks {} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach scene [get_scenes] {
        set line "scene [get_name $scene]"
        foreach delay {max min} label {setup hold} {
            set end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
            append line [format " %s %.1f" $label [get_property $end slack]]
        }
        puts $line
    }
}

proc save_stage {name} {
    write_db $::backend/$name.odb
    write_def $::backend/$name.def
}

proc is_fill {master} {
    expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [$master getType] eq "CORE_WELLTAP"}
}
