read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A bad case from tests/cases edits the design here.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# Fill and taps have no function, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
puts "SCAN_FLOPS $flops"
