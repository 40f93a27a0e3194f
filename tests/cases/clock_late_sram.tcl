# Bad clock tree for the clock report: eight small RVT buffers in front of the clock pin of the
# east weight macro make it about 100 ps later than the registers.
set macro [$block findInst u_weight_1.u_macro]
set pin [$macro findITerm clk]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$macro getLocation] x y
for {set i 0} {$i < 8} {incr i} {
    set buffer [odb::dbInst_create $block $master late_clock_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$i]
    [$buffer findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
