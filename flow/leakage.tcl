source [file join [file dirname [info script]] load_corners.tcl]

set stage $::env(LEAKAGE_STAGE)
read_db $backend/$stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $backend/$stage.spef
set corner [lindex $corners 0]

# LEAKAGE BY GROUP
# Standard cells and macros apart, since the SRAM views carry a fixed leakage of their own. The
# groups come as total, sequential, combinational, clock, macro and pad, each with its internal,
# switching, leakage and total power.
set sta_corner [sta::find_corner $corner]
set groups [sta::design_power $sta_corner]
if {[llength $groups] != 24} { error "leakage: design_power gave [llength $groups] figures" }
foreach {name index} {sequential 6 combinational 10 clock 14 macro 18} {
    set $name [lindex $groups $index]
}
set cells [expr {$sequential + $combinational + $clock}]
puts [format "LEAKAGE %s cells_uW %.2f clock_uW %.2f macros_uW %.2f total_uW %.2f" $stage [expr {$cells * 1e6}] \
    [expr {$clock * 1e6}] [expr {$macro * 1e6}] [expr {($cells + $macro) * 1e6}]]

# LEAKAGE BY VT FLAVOR
# The flavors hold the cells that the Vt mix counts. Fill, decap and taps go apart.
set block [ord::get_db_block]
set flavor_cells {R 0 L 0 SL 0 other 0 fill 0}
set flavor_leakage {R 0.0 L 0.0 SL 0.0 other 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_fill $master]} {
        set vt fill
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        set vt other
    }
    set value [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $sta_corner] 2]
    dict incr flavor_cells $vt
    dict set flavor_leakage $vt [expr {[dict get $flavor_leakage $vt] + $value}]
}
foreach {vt name} {R RVT L LVT SL SLVT other other fill fill} {
    puts [format "LEAKAGE_VT %s %s cells %d uW %.2f" $stage $name [dict get $flavor_cells $vt] \
        [expr {[dict get $flavor_leakage $vt] * 1e6}]]
}

# VT MIX
catch {source $flow_dir/../scripts/vt_mix.tcl}
