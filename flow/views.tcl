source [file join [file dirname [info script]] load_corners.tcl]

set corner [lindex $corners 0]
set views $backend/views
read_db $backend/5_4_recover.odb
set block [ord::get_db_block]

# TIMING VIEW
# The view's constraints leave out set_driving_cell, which would count the clock port's driver
# into every arc. One corner is loaded a session, or the fast view takes the slow clock-to-output.
set ::clock_tree_built 1
read_sdc $views/olkhon_pre_views.sdc
source $platform/setRC.tcl
read_spef $backend/5_4_recover.spef
write_timing_model -corner $corner -library_name olkhon_pre_$corner $views/olkhon_pre_$corner.lib

# ABSTRACT, NETLIST, CONSTRAINTS
if {$corner eq "ss"} {
    write_abstract_lef $views/olkhon_pre.lef
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[is_fill [[ord::get_db] findMaster $master]]} { lappend physical $master }
    }
    write_verilog -remove_cells $physical $views/olkhon_pre.v
    write_sdc -no_timestamp $views/olkhon_pre_func.sdc
}
