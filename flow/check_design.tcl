source [file join [file dirname [info script]] load.tcl]

set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "CHECK FAIL: $text"
    incr ::failures
}

# CONSTRAINTS
with_output_to_variable sdc_log { read_constraints }

# Test cases damage the design in memory before the checks.
if {[info exists ::env(DESIGN_EDIT)] && $::env(DESIGN_EDIT) ne ""} {
    with_output_to_variable edit_log { source $::env(DESIGN_EDIT) }
    append sdc_log $edit_log
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $line]} {
        fail "constraint: $line"
    }
}
estimate_parasitics -placement
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} { fail "timing setup: $line" }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
# Cells are legal, and touch the rails, only after detailed placement.
set legal [string match *detail* $stage]
if {$legal} {
    with_output_to_variable placement_log { catch {check_placement} }
    if {[regexp {ERROR|WARNING|violation} $placement_log]} {
        fail "placement: [string trim $placement_log]"
    }
}

# SUPPLY
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins are unconnected" }
foreach net {VDD VSS} {
    set grid_check [list check_power_grid -net $net]
    if {!$legal} { lappend grid_check -floorplanning }
    if {[catch $grid_check message]} {
        fail "power grid $net: $message"
    }
}

if {$failures} {
    puts "CHECK: $failures failures in $stage"
    exit 1
}
puts "CHECK: $stage passes"
