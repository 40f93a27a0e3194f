# A stage sources this on its loaded design; alone it reads VT_MIX_DB.
if {[info exists ::env(VT_MIX_DB)]} {
    set database $::env(VT_MIX_DB)
    if {![file exists $database]} { error "vt_mix: no file $database" }
    if {[string match *.def $database]} {
        set platform $::env(PLATFORM_DIR)
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
            read_lef $platform/lef/$macro.lef
        }
        read_def $database
    } else {
        read_db $database
    }
}
# A bad case from tests/cases edits the design here.
if {[info exists ::env(VT_MIX_EDIT)] && $::env(VT_MIX_EDIT) ne ""} {
    set block [ord::get_db_block]
    source $::env(VT_MIX_EDIT)
}

set vt_limits {SL {max 32.0} R {min 30.0}}

set block [ord::get_db_block]
if {$block eq "NULL"} { error "vt_mix: no design loaded" }
set counts {R 0 L 0 SL 0}
set other 0
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        incr other
    }
}
if {$cells == 0} { error "vt_mix: the design has no standard cells" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set failures 0
foreach {vt name} {R RVT L LVT SL SLVT} {
    set share [expr {100.0 * [dict get $counts $vt] / $cells}]
    set verdict ""
    if {[dict exists $vt_limits $vt]} {
        lassign [dict get $vt_limits $vt] kind limit
        if {($kind eq "max" && $share > $limit) || ($kind eq "min" && $share < $limit)} {
            set verdict "  FAIL, $kind $limit%"
            incr failures
        } else {
            set verdict "  pass, $kind $limit%"
        }
    }
    puts [format "VT_MIX %-4s %6d cells %5.1f%%%s" $name [dict get $counts $vt] $share $verdict]
}
if {$other} {
    puts "VT_MIX other $other cells without a Vt suffix"
}
puts [format "VT_MIX cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {$failures} {
    puts "VT_MIX FAIL"
    if {[info exists ::env(VT_MIX_DB)]} { exit 1 }
    error "vt_mix: $failures limits missed"
}
puts "VT_MIX PASS"
