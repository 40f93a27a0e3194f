source [file join [file dirname [info script]] load.tcl]

read_db $build/3_power.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density 0.55

# SCAN CHAINS
# Chains 0 to 14 take the clk_core flops in 15 vertical strips, balanced to one flop, and chain 15
# takes the pclk flops; each runs up its strip in a serpentine. Only SDFH flops join, so the
# asynchronous reset synchronizers stay out. A chain never ends on a flop whose data comes from the
# other clock, since the tester would then read a synchronizer's first stage.
proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc serpentine {flops} {
    set band 10800
    set ordered {}
    set rows {}
    foreach inst $flops { dict lappend rows [expr {[flop_y $inst] / $band}] $inst }
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $rows $row]]
        if {$flip} { set line [lreverse $line] }
        set flip [expr {!$flip}]
        lappend ordered {*}$line
    }
    return $ordered
}

set core_flops [scan_flops clk_core]
set apb_flops [scan_flops pclk]
foreach inst $core_flops { dict set domain $inst clk_core }
foreach inst $apb_flops { dict set domain $inst pclk }

proc receives_crossing {inst} {
    set own [dict get $::domain $inst]
    foreach cell [get_fanin -to [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/D] \
            -startpoints_only -only_cells -levels 3] {
        set source [sta::sta_to_db_inst $cell]
        if {$source eq "NULL" || ![dict exists $::domain $source]} continue
        if {[dict get $::domain $source] ne $own} { return 1 }
    }
    return 0
}

set chain_count 15
set total [llength $core_flops]
set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    lappend chains [serpentine [lrange $by_x $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [serpentine $apb_flops]

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {[receives_crossing [lindex $chain $last]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![receives_crossing [lindex $chain $other]]} break
        }
        if {$other < 0} { error "scan: chain $index has only crossing receivers" }
        set moved [lindex $chain $other]
        set chain [linsert [lreplace $chain $other $other] end $moved]
    }

    [[lindex $chain 0] findITerm SI] connect [net_of_port "scan_in\[$index\]"]
    for {set i 1} {$i <= $last} {incr i} {
        [[lindex $chain $i] findITerm SI] connect [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie goes and a buffer drives the port from the last flop.
    set out_net [net_of_port "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIELO* [[$driver getMaster] getName]]} {
                error "scan: scan_out\[$index\] is driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    set tail [lindex $chain end]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [flop_x $tail] [flop_y $tail]
    $buffer setPlacementStatus PLACED
    puts [format "Scan chain %2d: %4d flops, scan_in\[%d\] to scan_out\[%d\]" $index [llength $chain] $index $index]
    incr index
}

# SCAN ENABLE TREE
# Placement repair times func alone, where scan_en is held, so it would not buffer the enable.
# The tree is built here and repaired in shift from the clock tree stage on. Leaves of 24 flops
# follow the chain order, which keeps them local; levels of up to 16 buffers above them join at
# the port.
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set x [expr {$x + [flop_x $inst]}]
        set y [expr {$y + [flop_y $inst]}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set buffer_count 0
proc drive_groups {loads size master pin level} {
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] scan_en_buffer_${level}_[incr ::buffer_count]]
        set net [odb::dbNet_create $::block scan_en_${level}_$::buffer_count]
        [$buffer findITerm Y] connect $net
        foreach inst $group { [$inst findITerm $pin] connect $net }
        $buffer setLocation {*}[centroid $group]
        $buffer setPlacementStatus PLACED
        lappend drivers $buffer
    }
    return $drivers
}

set level [drive_groups [concat {*}$chains] 24 BUFx4_ASAP7_75t_R SE leaf]
set counts [llength $level]
while {[llength $level] > 16} {
    set level [drive_groups $level 16 BUFx8_ASAP7_75t_R A branch]
    lappend counts [llength $level]
}
set scan_en [net_of_port scan_en]
foreach buffer $level { [$buffer findITerm A] connect $scan_en }
puts "Scan enable tree: [join $counts { / }] buffers from the leaves up"
global_connect

save_stage 4_1_global_place
