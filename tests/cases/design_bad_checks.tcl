# Bad design for the design checks: a constraint on a port that does not exist, a flop whose data
# input loses its driver, the Gram macro pushed 1 um past the north edge of the core, and a tap
# whose ground pin is cut off.
set_input_delay -clock clk_core 100 [get_ports slot_strobe]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm D] disconnect
        break
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $dbu}]
        $inst setPlacementStatus FIRM
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        [$inst findITerm VSS] disconnect
        break
    }
}
