# Bad floorplan for the floorplan check: the east channel macro is flipped to MX and moved 3 um
# west, which narrows the channel pair to 17 um and puts its read pins at the top of the channel.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
set moved [lindex $rams 1]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setOrient MX
$moved setLocation [expr {$x - 3 * $dbu}] $y
$moved setPlacementStatus FIRM
