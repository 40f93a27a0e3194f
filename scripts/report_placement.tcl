# Slack, area and Vt mix of the loaded design, at the corner and with the constraints read.

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# AREA
report_design_area

# VT MIX
# Shares count logic cells only: macros and taps carry no Vt choice.
set counts {R 0 L 0 SL 0}
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
        incr logic
    }
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts [format "Vt mix: %-4s %6d cells %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($logic, 1)}]]
}
