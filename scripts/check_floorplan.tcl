source [file join [file dirname [info script]] .. flow load.tcl]

set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Test cases damage the design in memory before the checks.
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
    source $::env(FLOORPLAN_EDIT)
}

set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr ::failures
    }
}
proc um {value} { expr {double($value) / $::dbu} }

# TARGETS
# The die and core are those frozen at RTL freeze, in um.
set frozen_die {0 0 302.346 217.080}
set frozen_core {2.160 2.160 300.186 214.920}
# The outline gave 53% at RTL freeze. A later netlist moves the utilization, which is reported
# and kept under a ceiling of 60% as routing margin.
set utilization_freeze 53.0
set utilization_ceiling 60.0
set halo 2.0
set pair_channel 20.0
set tap_reach 30.0
set chain_count 16
set corner_reach 10.0

# FLOW SETTINGS
proc setting {file pattern} {
    set channel [open $::flow_dir/$file]
    set text [read $channel]
    close $channel
    regexp -line -- $pattern $text -> value
    return [expr {[info exists value] ? $value : ""}]
}
check {[setting floorplan.tcl {^set halo ([0-9.]+)}] == $halo && [setting power.tcl {^set halo ([0-9.]+)}] == $halo} \
    "floorplan and taps keep $halo um around macros"
check {[setting floorplan.tcl {^set pair_channel ([0-9.]+)}] == $pair_channel} \
    "floorplan sets $pair_channel um pair channels"
foreach file {global_place.tcl repair.tcl detail_place.tcl} {
    check {[setting $file {set_routing_layers -signal (\S+)}] eq "M2-M7" && [setting $file {-clock (M\d)-M7}] ne ""} \
        "$file routes signals and clocks no higher than M7"
}

# OUTLINE
# The outline must not follow the netlist, and every row keeps to the site and row grid that
# starts at the frozen core's corner.
set die [$block getDieArea]
set core [$block getCoreArea]
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }
}
proc same_box {box frozen} {
    expr {[box_um $box] eq [lmap value $frozen { format %.3f $value }]}
}
check {[same_box $die $frozen_die]} [format "die %.3f x %.3f um, %.1f um2 (frozen %s)" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [lrange $frozen_die 2 3]]
check {[same_box $core $frozen_core]} "core from [box_um $core] um (frozen $frozen_core)"
set grid_x [expr {round([lindex $frozen_core 0] * $dbu)}]
set grid_y [expr {round([lindex $frozen_core 1] * $dbu)}]
set off_grid 0
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    if {($x - $grid_x) % [$site getWidth] || ($y - $grid_y) % [$site getHeight]} { incr off_grid }
}
check {$off_grid == 0} "every row on the site and row grid of the frozen core ($off_grid off)"

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100 * $used / $core_area}]
check {$utilization >= $utilization_freeze - 2.0 && $utilization <= $utilization_ceiling} \
    [format "utilization %.1f%% (cells, taps and macros over the core; %.0f%% at RTL freeze, at most %.0f%%)" \
        $utilization $utilization_freeze $utilization_ceiling]

# MACROS
set box_of {}
foreach inst $macros { dict set box_of $inst [$inst getBBox] }
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set sequence [lmap inst $by_x { [$inst getMaster] getName }]
check {$sequence eq {fakeram7_256x256 fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 fakeregfile_64x64 fakeregfile_64x64 fakeregfile_64x64 fakeram7_256x256 fakeram7_256x256}} \
    "macros west to east: channel pair, Gram, power banks, weight pair"
foreach inst $macros {
    set top_gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        check {$top_gap >= 0 && $top_gap < 0.3} "[$inst getName] stands on the north edge of the core"
    }
}
set pairs [list [lrange $by_x 0 1] [lrange $by_x 7 8]]
foreach pair $pairs name {channel weight} {
    lassign $pair west east
    check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} \
        "$name pair is MY then R0, pins facing its channel"
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check {abs($width - $pair_channel) < 0.01} [format "%s channel is %.3f um wide" $name $width]
}
foreach inst $macros {
    check {[$inst getOrient] in {R0 MY}} "[$inst getName] is R0 or MY"
}

# KEEP-OUTS
set intruders 0
set reach [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [dict get $box_of $macro]
        if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
            [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell within $halo um of a macro ($intruders found)"

# TAPS
# Every cell lies within reach of a tap in its own row.
set taps {}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set untapped 0
set untapped_rows 0
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $taps [$box yMin]]} {
        incr untapped_rows
        continue
    }
    foreach macro $macros {
        set mbox [dict get $box_of $macro]
        if {[$box yMin] >= [$mbox yMin] && [$box yMax] <= [$mbox yMax] && [$box dx] < 30 * $dbu} {
            incr channel_rows
            break
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_y [expr {([$box yMin] - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set nearest 1e12
    if {[dict exists $taps $row_y]} {
        foreach x [dict get $taps $row_y] {
            set nearest [expr {min($nearest, abs($x - $middle))}]
        }
    }
    if {$nearest > $tap_reach * $dbu} { incr untapped }
}
check {$untapped_rows == 0} "every row has a tap ($untapped_rows without)"
check {$channel_rows > 0} "rows in the channels beside the macros are tapped ($channel_rows rows)"
check {$untapped == 0} "every cell within $tap_reach um of a tap in its row ($untapped beyond)"

# PINS
set band_bottom [lindex [lsort -integer [lmap m $macros { [dict get $box_of $m] yMin }]] 0]
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] { return [$bpin getBBox] }
    return ""
}
proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} { lappend wrong "$name unplaced"; continue }
    set edge [edge_of $box]
    if {[string match s_axis_* $name]} {
        set want west
    } elseif {[string match m_axis_* $name]} {
        set want east
    } else {
        set want south
    }
    if {$edge ne $want} { lappend wrong "$name on $edge"; continue }
    if {$want ne "south" && [$box yMax] > $band_bottom} { lappend wrong "$name beside the macro band" }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend wrong "$name on $layer" }
        }
    }
}
check {[llength $wrong] == 0} "ingest west, egress east below the macros, the rest south, on M2 to M7 ([lrange $wrong 0 4])"
set clock_box [pin_box [$block findBTerm clk_core]]
check {[um [$clock_box xMin]] < $corner_reach && [um [$clock_box yMin]] < $corner_reach} \
    "clk_core within $corner_reach um of the southwest corner"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend supply_layers [[$shape getTechLayer] getName] }
    }
}
check {[lsort -unique $supply_layers] eq "M9"} "supply pins on M9 only ([lsort -unique $supply_layers])"

# SCAN CHAINS
# A chain is traced from scan_in through each flop's SI to the scan_out buffer.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}
proc loads_on {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The next flop on a chain, and the port it may end at, through buffers and inverters that repair
# put on the way.
proc chain_step {net} {
    set next ""
    set port ""
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { set port [$bterm getName] }
            }
            foreach iterm [loads_on $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set out [$inst findITerm Y]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                }
            }
        }
        if {$next ne ""} { return [list $next ""] }
        set nets $further
    }
    return [list "" $port]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chained 0
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ends_at ""
    while {$net ne "NULL"} {
        lassign [chain_step $net] next ends_at
        if {$next eq ""} break
        incr length
        set last $next
        lappend clocks [clock_root [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
    }
    if {$ends_at ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at '$ends_at'" }
    set domain [lsort -unique $clocks]
    set want [expr {$index < 15 ? "clk_core" : "pclk"}]
    if {$domain ne $want} { lappend chain_faults "chain $index clocked by $domain" }
    if {$last ne ""} {
        set source [data_source $last]
        if {$source ne "" && [clock_root [$source findITerm CLK]] ne $want} {
            lappend chain_faults "chain $index ends on a flop that takes data from another clock"
        }
    }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {[llength $chain_faults] == 0} "16 chains from scan_in to scan_out, one clock each, none ending on a crossing ([lrange $chain_faults 0 3])"
check {$spread <= 1} "chains 0 to 14 balanced to one flop (lengths $core_lengths)"
check {$chained == $scan_flops} "every scan flop in a chain ($chained of $scan_flops)"
set reset_syncs {}
set map [open $build/1_synth.modules]
foreach line [split [read $map] "\n"] {
    if {[lindex $line 0] eq "olkhon_reset_sync"} { lappend reset_syncs "[lindex $line 1]." }
}
close $map
set others {}
set sync_flops 0
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set synchronizer 0
    foreach prefix $reset_syncs {
        if {[string first $prefix $name] == 0} { set synchronizer 1 }
    }
    if {$synchronizer} { incr sync_flops } else { lappend others $name }
}
check {[llength $others] == 0} "only the $sync_flops reset synchronizer flops stay out of the chains ([lrange $others 0 3])"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of the targets missed on $stage"
    exit 1
}
puts "FLOORPLAN CHECK PASSED on $stage"
