source [file join [file dirname [info script]] load_corners.tcl]

set start $::env(ECO_START)
read_db $start.odb
set ::clock_tree_built 1
read_constraints {func shift}
read_spef $start.spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M6-M7

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

# STARTING POINT
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Released registers by their RTL name, without the suffix that synthesis gives each kind.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first {$} $name]
    if {$cut > 0} { dict set registers [string range $name 0 [expr {$cut - 1}]] $inst }
}
proc register {name} {
    set key [string map {[ \\[ ] \\]} $name]
    if {![dict exists $::registers $key]} { error "eco: no register $name" }
    dict get $::registers $key
}

remove_fillers
global_route -start_incremental

# NEW CELLS
# Flops are made as the scan twin of the synthesized DFFHQN, as the released flops were.
set new_cells {}
set new_flops {}
set port_pins [dict create]
set handle [open $::env(ECO_CELLS)]
foreach line [split [read $handle] "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name master
            if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists" }
            if {[string match DFFHQN* $master]} {
                set master [string map {DFFHQN SDFH} $master]
            }
            set master_db [$db findMaster $master]
            if {$master_db eq "NULL"} { error "eco: no master $master" }
            set inst [odb::dbInst_create $block $master_db $name]
            lappend new_cells $inst
            if {[string match SDFH* $master]} { lappend new_flops $inst }
        }
        pin {
            lassign $words - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
            if {[string first "." $net_name] < 0} {
                dict lappend port_pins $net_name $iterm
                continue
            }
            if {[dict exists $nets_before $net_name]} { error "eco: net $net_name exists in the release" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            $iterm connect $net
        }
        port - "" - "#" {}
        default { error "eco: cannot read '$line'" }
    }
}
close $handle
puts "ECO cells: [llength $new_cells] created, [llength $new_flops] of them flops"

# TAPS AND CHANGED NEXT STATES
# Inputs join the inverted outputs of released registers or the nets on their D pins. Outputs
# take over D pins, or the loads of a register output outside that register's own next state.
proc next_state_cone {inst} {
    set cone [dict create]
    set todo [list [[$inst findITerm D] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $cone [$driver getName]] || [[$driver getMaster] isSequential]} continue
            dict set cone [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
            }
        }
    }
    return $cone
}

proc port_driver {port} {
    foreach iterm [dict get $::port_pins $port] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: output $port has no driver"
}

set clock_pins {}
set moved_loads 0
set taps 0
set tap_buffers {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set handle [open $::env(ECO_TAPS)]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line port first count kind name base
    if {$count eq "-"} {
        set bits [list [list $port $name]]
    } else {
        set bits {}
        for {set i 0} {$i < $count} {incr i} {
            lappend bits [list "$port\[[expr {$first + $i}]\]" "$name\[[expr {$base + $i}]\]"]
        }
    }
    foreach bit $bits {
        lassign $bit port_bit register_name
        if {![dict exists $port_pins $port_bit]} { error "eco: port $port_bit is not used" }
        switch -- $kind {
            clock {
                set clock_pins [dict get $port_pins $port_bit]
            }
            qn {
                # A buffer beside the register carries the tap, so the released net gains one
                # small load and no long wire.
                set reg [register $register_name]
                set buffer [odb::dbInst_create $block $tap_master "u_balance.eco_rail_tap_[incr taps]"]
                set net [odb::dbNet_create $block "u_balance.eco_rail_tap_net_$taps"]
                [$buffer findITerm A] connect [[$reg findITerm QN] getNet]
                [$buffer findITerm Y] connect $net
                foreach iterm [dict get $port_pins $port_bit] { $iterm connect $net }
                $buffer setLocation {*}[[$reg getBBox] xMin] [[$reg getBBox] yMin]
                $buffer setPlacementStatus PLACED
                lappend new_cells $buffer
                lappend tap_buffers $buffer
            }
            d {
                set net [[[register $register_name] findITerm D] getNet]
                foreach iterm [dict get $port_pins $port_bit] { $iterm connect $net }
            }
            d_new {
                set net [odb::dbNet_create $block "u_balance.eco_rail_net_$port_bit"]
                port_driver $port_bit
                foreach iterm [dict get $port_pins $port_bit] { $iterm connect $net }
                set d [[register $register_name] findITerm D]
                $d disconnect
                $d connect $net
            }
            qn_new {
                set reg [register $register_name]
                set net [odb::dbNet_create $block "u_balance.eco_rail_net_$port_bit"]
                port_driver $port_bit
                foreach iterm [dict get $port_pins $port_bit] { $iterm connect $net }
                set cone [next_state_cone $reg]
                foreach iterm [[[$reg findITerm QN] getNet] getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] || [lsearch -exact $new_cells $inst] >= 0} continue
                    if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $cone [$inst getName]]} continue
                    $iterm disconnect
                    $iterm connect $net
                    incr moved_loads
                }
            }
            default { error "eco: unknown kind $kind" }
        }
        dict unset port_pins $port_bit
    }
}
close $handle
if {[dict size $port_pins]} { error "eco: ports without a tap: [dict keys $port_pins]" }
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
puts "ECO taps: $taps tap buffers, $moved_loads loads moved to the changed last_resolve"

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, released pins first. The placer
# then spreads the new cells into free room with every released cell and tap buffer fixed, and
# they are legalized with every released cell locked.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set x 0.0
        set y 0.0
        set n 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $position [$peer getName]]} {
                    lassign [dict get $position [$peer getName]] px py
                } elseif {[lsearch -exact $new_cells $peer] < 0} {
                    lassign [inst_center $peer] px py
                } else {
                    continue
                }
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr n
            }
        }
        if {$n} { dict set position [$inst getName] [list [expr {int($x / $n)}] [expr {int($y / $n)}]] }
    }
}
foreach inst $new_cells {
    if {[lsearch -exact $tap_buffers $inst] >= 0} continue
    if {![dict exists $position [$inst getName]]} { error "eco: no position for [$inst getName]" }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [lsearch -exact $tap_buffers $inst] < 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIXED COVER FIRM}} continue
    $inst setPlacementStatus FIRM
    lappend held [list $inst $status]
}
global_placement -skip_initial_place -routability_driven -density $::env(ECO_DENSITY)
foreach item $held { [lindex $item 0] setPlacementStatus [lindex $item 1] }

proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIXED COVER}} continue
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
    detailed_placement
    foreach item $locked { [lindex $item 0] setPlacementStatus [lindex $item 1] }
}
legalize_new

# CLOCK
# New flops get leaf buffers of their own (BUFx6f, as the tree builder's leaves, up to 12 sinks),
# so that no released leaf gains load and no released flop's clock moves. Flops are grouped by
# place. Each group's buffer hangs on a branch net beside one of its released leaf buffers, so
# that the branch gains one pin and no wire, and the new leaf's wire runs to the group. The branch
# is the one whose leaf sinks' arrival plus 0.4 ps a micron to the group is least, among leaves
# that clock flops between 310 and 335 ps, at most three new leaves a branch. That keeps the new sinks
# under the 350 ps insertion limit and off its longest branches. Arrivals are the released tree's
# at the slow corner, from its own parasitics.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_tap [$inst getName]]} continue
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set sink [$iterm getInst]
            break
        }
    }
    if {$sink eq ""} continue
    set arrival [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
    if {$arrival < 310.0 || $arrival > 335.0} continue
    dict set branches [$inst getName] [list [[$inst findITerm A] getNet] [inst_center $inst] $arrival]
}
set branch_use [dict create]
set wire_ps_per_dbu [expr {0.4 / $dbu}]
set latest_estimate 0.0

set pending [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} $new_flops]
set leaf_count 0
while {[llength $pending]} {
    # The flop furthest left and its 15 nearest neighbors form a group.
    set seed [lindex $pending 0]
    lassign [inst_center $seed] sx sy
    set ranked {}
    foreach flop $pending {
        lassign [inst_center $flop] fx fy
        lappend ranked [list [expr {abs($fx - $sx) + abs($fy - $sy)}] $flop]
    }
    set group {}
    foreach item [lrange [lsort -integer -index 0 $ranked] 0 11] { lappend group [lindex $item 1] }
    set rest {}
    foreach flop $pending { if {[lsearch -exact $group $flop] < 0} { lappend rest $flop } }
    set pending $rest

    set cx 0
    set cy 0
    foreach flop $group {
        lassign [inst_center $flop] fx fy
        incr cx $fx
        incr cy $fy
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set best ""
    foreach {name branch} $branches {
        lassign $branch net center arrival
        set net_name [$net getName]
        if {[dict exists $branch_use $net_name] && [dict get $branch_use $net_name] >= 3} continue
        lassign $center bx by
        set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
        set estimate [expr {$arrival + $wire_ps_per_dbu * $distance}]
        if {$best eq "" || $estimate < $best_estimate} {
            set best $net
            set best_estimate $estimate
            set best_center $center
        }
    }
    if {$best eq ""} { error "eco: no branch for a new clock leaf" }
    set latest_estimate [expr {max($latest_estimate, $best_estimate)}]
    dict incr branch_use [$best getName]

    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_eco_rail_[incr leaf_count]"]
    set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_rail_$leaf_count"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $group { [$flop findITerm CLK] connect $leaf_net }
    $buffer setLocation {*}$best_center
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
}
puts [format "ECO clock: %d flops on %d new leaves, on %d branches, latest estimate %.1f ps" \
    [llength $new_flops] $leaf_count [dict size $branch_use] $latest_estimate]
legalize_new

# SCAN
# The new flops are shared out over the 15 clk_core chains so that their lengths stay within one
# flop of each other, and each share goes ahead of its chain's first flop, whose scan input path
# is its own (the path to scan_out of chain 8 shares an inverter with logic). SE joins the
# scan-enable leaf of a released flop on the same clock leaf.
# Chains are walked from their scan_in pins through the buffers and inverters that repair added.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}
proc next_scan {net} {
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return ""
}
proc chain_flops {index} {
    set flops {}
    set flop [next_scan [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    while {$flop ne ""} {
        lappend flops $flop
        set flop [next_scan [[$flop findITerm QN] getNet]]
    }
    return $flops
}

set lengths {}
set heads {}
set total 0
for {set index 0} {$index < 15} {incr index} {
    set flops [chain_flops $index]
    lappend lengths [llength $flops]
    lappend heads [lindex $flops 0]
    incr total [llength $flops]
}
incr total [llength $new_flops]
set target_low [expr {$total / 15}]
set extra [expr {$total % 15}]
set order [lsort -integer -decreasing -indices $lengths]
set targets [lrepeat 15 $target_low]
foreach index [lrange $order 0 [expr {$extra - 1}]] { lset targets $index [expr {$target_low + 1}] }
# Flops of one clock leaf follow one another in a chain, which keeps most links within a leaf.
set by_leaf [dict create]
set remaining {}
foreach flop [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} $new_flops] {
    dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] $flop
}
dict for {leaf flops} $by_leaf { lappend remaining {*}$flops }
for {set index 0} {$index < 15} {incr index} {
    set share [expr {[lindex $targets $index] - [lindex $lengths $index]}]
    if {$share < 0} { error "eco: chain $index is already longer than its target" }
    set group [lrange $remaining 0 [expr {$share - 1}]]
    set remaining [lrange $remaining $share end]
    if {![llength $group]} continue
    # A buffer beside the chain's first flop takes the scan input over to the new flops, so the
    # released scan-in net keeps its length and the new net can be repaired.
    set head [lindex $heads $index]
    set head_si [$head findITerm SI]
    set buffer [odb::dbInst_create $block $tap_master "u_balance.eco_rail_scan_$index"]
    set previous [odb::dbNet_create $block "u_balance.eco_rail_scan_net_$index"]
    [$buffer findITerm A] connect [$head_si getNet]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[[$head getBBox] xMin] [[$head getBBox] yMin]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    foreach flop $group {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} { error "eco: [$flop getName] drives nothing" }
    }
    $head_si disconnect
    $head_si connect $previous
}
if {[llength $remaining]} { error "eco: [llength $remaining] flops left out of the chains" }
set lengths_after {}
for {set index 0} {$index < 15} {incr index} { lappend lengths_after [llength [chain_flops $index]] }
puts "ECO scan: chain lengths [lsort -integer -unique $lengths] before, [lsort -integer -unique $lengths_after] after"

# Released scan flops by 20 um bins, for the nearest scan-enable leaf.
set bin [expr {20 * $dbu}]
set scan_bins [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    lassign [inst_center $inst] x y
    dict lappend scan_bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
foreach flop $new_flops {
    lassign [inst_center $flop] fx fy
    set best ""
    for {set reach 0} {$best eq "" && $reach < 5} {incr reach} {
        for {set i -$reach} {$i <= $reach} {incr i} {
            for {set j -$reach} {$j <= $reach} {incr j} {
                set key "[expr {$fx / $bin + $i}] [expr {$fy / $bin + $j}]"
                if {![dict exists $scan_bins $key]} continue
                foreach peer [dict get $scan_bins $key] {
                    lassign [inst_center $peer] px py
                    set distance [expr {abs($px - $fx) + abs($py - $fy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $peer
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} { error "eco: no scan flop near [$flop getName]" }
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}
global_connect

# REPAIR
# Released cells and nets are held, so repair only sizes and buffers the new logic. Placement
# estimates read about 35 ps better than the global route's on these paths, so setup keeps
# 25 ps in hand.
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $nets_before [$net getName]]} { $net setDoNotTouch 1 }
}
# Tap buffers keep the smallest input, so the released nets gain as little load as they can.
foreach buffer $tap_buffers { $buffer setDoNotTouch 1 }
estimate_parasitics -placement
repair_design_held -slew_margin 10
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10
legalize_new

# REROUTE
set touched [dict create]
set added 0
set changed 0
set cells_after 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    incr cells_after
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] eq $now} continue
        incr changed
        puts "ECO changed: $name [dict get $cells_before $name] to $now"
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set removed [expr {[dict size $cells_before] - ($cells_after - $added)}]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $added cells added, $changed changed or moved, $removed removed, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $backend/6_1_rail_congestion.rpt
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
    estimate_parasitics -global_routing
    report_slacks
    report_checks -path_delay max -group_path_count 5 -format end
    set ends [get_pins -quiet {u_balance.u_rail.*/D u_balance.any_over*/D u_balance.test_pass*/D u_balance.gain_write_valid*/D u_balance.last_resolve*/D}]
    report_checks -path_delay max -to $ends -group_path_count 8 -format end
    report_checks -path_delay max -to $ends -fields {fanout cap slew} -digits 1
    report_checks -path_delay max -through [get_pins -quiet u_balance.eco_rail*/Y] -group_path_count 5 -format end
    exit
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $backend/6_1_rail_drc.rpt

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage 6_1_rail

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend/6_1_rail.spef
read_spef $backend/6_1_rail.spef

# REPORTS
report_slacks
report_design_area
