source [file join [file dirname [info script]] load.tcl]

read_db $build/2_floorplan.odb
read_constraints
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its size under the same name. Both store the inverse of their
# data on QN, so D, CLK and QN keep their nets. The SDFH has two more pins, so the flop is made
# anew rather than swapped in place. Reset synchronizer flops stay plain and out of the chains.
set reset_syncs {}
set map [open $build/1_synth.modules]
foreach line [split [read $map] "\n"] {
    if {[lindex $line 0] eq "olkhon_reset_sync"} { lappend reset_syncs "[lindex $line 1]." }
}
close $map
proc in_reset_sync {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $::reset_syncs {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> size]} continue
    if {[in_reset_sync $inst]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    incr swapped
}
puts "Scan swap: $swapped flops, $kept reset synchronizer flops kept"

# TAPS
# Rows that tapcell leaves without a tap, as in the narrow channels beside the macros, get one tap
# at their middle, which covers every site of a row up to 60 um long.
set halo 2.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_width [[$tap_master getSite] getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    dict set tapped [[$inst getBBox] yMin],[expr {[[$inst getBBox] xMin] / 1000}] 1
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x 1000} {
        if {[dict exists $tapped [$box yMin],[expr {$x / 1000}]]} { set has_tap 1; break }
    }
    if {$has_tap} continue
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master TAP_row_[incr added]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
}
puts "Taps added in untapped rows: $added"

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 follow the rows, M5 to M7 straps spread the current, and the M8/M9 mesh takes it
# from the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the V6 and V8 spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over each macro reach its M4 supply pins.
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_cells [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

save_stage 3_power
