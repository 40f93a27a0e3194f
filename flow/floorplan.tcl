source [file join [file dirname [info script]] load.tcl]

read_verilog $build/1_synth.v
link_design olkhon_pre
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# OUTLINE
# Frozen at RTL freeze: a core of 5,519 sites by 788 rows inside a margin of eight rows on every
# side. A change of the netlist moves the utilization, never the outline.
set site_width 0.054
set row_height 0.270
set margin [expr {8 * $row_height}]
set core_width [expr {5519 * $site_width}]
set core_height [expr {788 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# UTILIZATION
# Cells are counted with every DFFHQN as its SDFH scan twin, which replaces it in the next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} [$master getName] -> size]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_R]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each SRAM wrapper is found from the instance list that synthesis writes, and its macro by
# master name.
proc wrapper_macros {module master} {
    set found {}
    set map [open $::build/1_synth.modules]
    foreach line [split [read $map] "\n"] {
        if {[lindex $line 0] ne $module} continue
        set prefix [lindex $line 1]
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string first "$prefix." [string map {\\ ""} [$inst getName]]] == 0} {
                lappend found $inst
            }
        }
    }
    close $map
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set channel [wrapper_macros olkhon_channel_ram fakeram7_256x256]
set gram [wrapper_macros olkhon_gram_ram fakeram_256x128]
set banks [wrapper_macros olkhon_power_regfile fakeregfile_64x64]
set weights [wrapper_macros olkhon_weight_ram fakeram7_256x256]
foreach {name list count} [list channel $channel 2 gram $gram 1 banks $banks 4 weights $weights 2] {
    if {[llength $list] != $count} {
        error "floorplan: found [llength $list] $name macros, expected $count"
    }
}

proc macro_width {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }

# Every SRAM has its pins on its west edge in R0. The band runs west to east in data-flow order:
# channel pair (MY, R0) around a shared channel, Gram macro (R0) with a one-sided channel on its
# west, the power banks 2 x 2 (MY, R0) around their own channel, and the weight pair (MY, R0).
# Back-to-back macros stand one halo pair apart, so no rows are left between them.
set halo 2.0
set pair_channel 20.0
set back_gap [expr {2 * $halo}]
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ram_width [macro_width [lindex $channel 0]]
set band_height [macro_height [lindex $channel 0]]
set gram_width [macro_width [lindex $gram 0]]
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]

set fixed_width [expr {4 * $ram_width + $gram_width + 2 * $bank_width + 2 * $pair_channel + 2 * $back_gap}]
set spare [expr {$core_width - $fixed_width}]
if {$spare < 2 * 8.0} {
    error "floorplan: the macro band needs [format %.1f [expr {$fixed_width + 16}]] um, the core is [format %.1f $core_width] um wide"
}

# The spare width is shared by the Gram channel and the bank channel, on the placement grid.
set gram_channel [expr {floor($spare / 2 / $site_width) * $site_width}]
set bank_channel [expr {$spare - $gram_channel}]

# Macro origins sit on the 48 nm M4 track pitch, rounded down so that the band stays in the core.
set track 0.048
proc place {inst x y orientation} {
    set y [expr {floor($y / $::track + 1e-6) * $::track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set top [expr {$core_uy - $band_height}]
set x $core_lx
place [lindex $channel 0] $x $top MY
set x [expr {$x + $ram_width + $pair_channel}]
place [lindex $channel 1] $x $top R0
set x [expr {$x + $ram_width + $gram_channel}]
place [lindex $gram 0] $x $top R0
set x [expr {$x + $gram_width + $back_gap}]
place [lindex $banks 0] $x [expr {$core_uy - $bank_height}] MY
place [lindex $banks 1] $x [expr {$core_uy - 2 * $bank_height - $back_gap}] MY
set x [expr {$x + $bank_width + $bank_channel}]
place [lindex $banks 2] $x [expr {$core_uy - $bank_height}] R0
place [lindex $banks 3] $x [expr {$core_uy - 2 * $bank_height - $back_gap}] R0
set x [expr {$core_ux - 2 * $ram_width - $pair_channel}]
place [lindex $weights 0] $x $top MY
place [lindex $weights 1] [expr {$core_ux - $ram_width}] $top R0

foreach inst [concat $channel $gram $banks $weights] {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# The halo is a placement blockage as well as a gap in the rows, so that global placement keeps
# cells out of it and legalization has nothing to move.
cut_rows -halo_width_x $halo -halo_width_y $halo
set reach [expr {round($halo * $dbu)}]
foreach inst [concat $channel $gram $banks $weights] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# PINS
# Every grade drops into release 1.0's floorplan slot, so each signal pin goes exactly where
# release 1.0's abstract has it. Release 1.0 placed them by region: ingest on the west edge and
# egress on the east edge below the macro band, on the south edge the slot strobe and core reset
# to the west, APB, status and the APB reset in the middle beside the register file, and scan to
# the east, with clk_core at the southwest corner.
set released_lef [file join $flow_dir .. views olkhon_pre.lef]
set channel [open $released_lef]
set pin ""
set layer ""
set placed 0
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set layer ""
        }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $pin in {VDD VSS}} continue
            if {![llength [get_ports -quiet $pin]]} { error "floorplan: the released pin $pin is no port" }
            lassign [lrange $words 1 4] x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
        }
        END {
            if {[lindex $words 1] eq $pin} { set pin "" }
        }
    }
}
close $channel
set ports [llength [get_ports *]]
if {$placed != $ports} { error "floorplan: $placed pins placed from $released_lef for $ports ports" }

save_stage 2_floorplan
