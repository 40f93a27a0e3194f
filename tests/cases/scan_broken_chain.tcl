# Broken scan chain for the scan shift simulation: the 100th flop of chain 3 takes its scan input
# from a tie cell, so nothing shifts past it.
set net [[$block findBTerm {scan_in[3]}] getNet]
set step 0
while {$step < 100} {
    set next ""
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$name eq "SI"} {
            set flop [$iterm getInst]
            set next [[$flop findITerm QN] getNet]
            incr step
            break
        }
        if {$name eq "A" && [regexp {^(BUF|INV)} [$master getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$next eq ""} { error "scan case: chain 3 ends after $step flops" }
    set net $next
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] broken_chain_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set tied [odb::dbNet_create $block broken_chain_low]
[$tie findITerm L] connect $tied
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tied
puts "Scan chain 3 broken at [$flop getName]"
