source [file join [file dirname [info script]] load_corners.tcl]

read_db $placed
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The -clock range holds only nets that reach no register, so the trunk and upper tree go on the
# thick layers and the leaves route with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7

proc pin_of {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_sink {iterm} {
    set pin [pin_of $iterm]
    expr {[llength $pin] && [get_property $pin is_register_clock]}
}

proc centroid {iterms} {
    set x 0
    set y 0
    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        incr x $px
        incr y $py
        incr count
    }
    if {!$count} { error "cts: no placed pin to take a centroid of" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} { lappend found $iterm }
    }
    return $found
}

# CLOCK GATES
# A gate with more than 64 registers is copied, one copy for each compact group of up to 64,
# found by halving the group across x and y in turn, so a gate drives one leaf level. Each gate,
# copies too, stands at the centroid of its registers, so the branch behind it starts where they
# are, and is an ICGx4 of the tree's flavour: the RTL's ICGx1 took 45 ps into its first buffer.
# Groups of 256 needed two levels behind each gate, 24 ps more of insertion.
proc halves {iterms limit axis} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [halves [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {!$axis}]] \
        [halves [lrange $sorted $half end] $limit [expr {!$axis}]]
}

set gate_group 64
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gated_nets {}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    $gate swapMaster $gate_master
    set groups [halves [loads $gated] $gate_group 0]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_[incr copies]"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated getName]_copy_$copies"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centroid $group]
        $copy setPlacementStatus PLACED
        lappend gated_nets [$copy_net getName]
    }
    $gate setLocation {*}[centroid [loads $gated]]
    $gate setPlacementStatus PLACED
    lappend gated_nets [$gated getName]
}
puts "Clock gates: [llength $gates] from the netlist, $copies copies, all beside their registers"

# TRUNK
# Two large buffers carry clk_core from the southwest corner pin east along the logic band to
# the middle of its sinks, where the tree builder takes over. A repeater halfway was slower.
set clock_net [[$block findBTerm clk_core] getNet]
set sinks [loads $clock_net]
lassign [centroid $sinks] sink_x sink_y
lassign [[[$block findBTerm clk_core] getBBox] xMin] pin_x
set core [$block getCoreArea]
set trunk_y [expr {[$core yMin] + round(30.0 * $dbu)}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

set root [odb::dbInst_create $block $trunk_master clock_trunk_root]
$root setLocation $pin_x [$core yMin]
set tap [odb::dbInst_create $block $trunk_master clock_trunk_tap]
$tap setLocation $sink_x $trunk_y
[$root findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk_net
[$tap findITerm A] connect $trunk_net
set tap_net [odb::dbNet_create $block clock_tap]
[$tap findITerm Y] connect $tap_net
foreach net [list $trunk_net $tap_net] { $net setSigType CLOCK }
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "Clock trunk: pin at %.1f um, tap at %.1f %.1f um, %d sinks" \
    [expr {double($pin_x) / $dbu}] [expr {double($sink_x) / $dbu}] [expr {double($trunk_y) / $dbu}] [llength $sinks]]

global_connect
detailed_placement
foreach inst [list $root $tap] { $inst setPlacementStatus FIRM }

# Double spacing on the trunk against coupling along its length. Its width stays the least, because
# the M6 and M7 width tables allow 32 nm or 160 nm and nothing between, and the router wrote a
# double-width rule as a taper of least width.
create_ndr -name clock_trunk -spacing *2
assign_ndr -ndr clock_trunk -net clock_trunk

# TREE
# The gated branches are built first. The second build from the tap then sees each gate's own
# insertion delay and balances the free registers against it.
# Only SLVT buffers may enter the tree; the sizing inside the builder would otherwise mix flavours.
set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */INV*_ASAP7_75t_R */INV*_ASAP7_75t_L */CKINV*}]
set_dont_use $other_buffers
set tree_options [list -buf_list $clock_buffers -max_skew 40 -sink_clustering_size 24 -apply_ndr none]
if {[llength $gated_nets]} {
    clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
}
clock_tree_synthesis {*}$tree_options -clk_nets [list clock_tap [get_full_name [get_nets pclk]]]
unset_dont_use $other_buffers
set_dont_use $dont_use_cells

# MACROS ON THE REGISTER TREE
# The SRAM clock pins stay connected. Built from the tap, they are sinks of the register tree and
# get leaf buffers at its last level, which keeps them within a few ps of the registers. Taking
# them off before the tree and hanging each on the nearest buffered net of the register tree
# afterwards was tried: the wire up the channel, up to 100 um, slowed those nets and raised the
# insertion delay from 301 to 494 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_clock_sink $iterm]} continue
        puts [format "Macro clock %s/%s on %s, arrival %.1f ps" [$inst getName] [[$iterm getMTerm] getName] \
            [$net getName] [get_property [pin_of $iterm] arrival_max_rise]]
    }
}

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only with the tree built.
# Repair sees func and shift together. In shift the scan-enable tree, with the test-enable pins of
# the gate copies above, is timed and gets slew and hold repair.
set ::clock_tree_built 1
read_constraints {func shift}
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement
repair_design_held -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
global_connect
detailed_placement
check_placement -verbose
save_stage 5_1_cts

# REPORTS
estimate_parasitics -placement
report_cts
foreach corner $corners {
    report_clock_latency -clock clk_core -corner $corner
}
report_slacks
report_design_area
