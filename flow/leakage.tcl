source [file join [file dirname [info script]] load_corners.tcl]

set stage $::env(LEAKAGE_STAGE)
read_db $backend/$stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $backend/$stage.spef

# LEAKAGE AT TT
# Standard cells and macros apart, since the SRAM views carry a fixed leakage of their own.
set power [with_output_to_variable text { report_power -corner tt }]
set leakage [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        dict set leakage $group $value
    }
}
if {[dict size $leakage] != 4} { error "leakage: report_power gave no table" }
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
set macros [dict get $leakage Macro]
puts [format "LEAKAGE %s cells_uW %.2f macros_uW %.2f total_uW %.2f" $stage [expr {$cells * 1e6}] \
    [expr {$macros * 1e6}] [expr {($cells + $macros) * 1e6}]]

# VT MIX
catch {source $flow_dir/../scripts/vt_mix.tcl}
