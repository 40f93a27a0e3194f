source [file join [file dirname [info script]] load.tcl]

set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
write_verilog $build/$stage.v

# The copy for equivalence loses the scan outputs and the taps, which the RTL lacks.
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/$stage.noscan.v
