# Bad Vt mix for the Vt mix check: every logic cell that has an SLVT twin is swapped to it, which
# leaves only the flops in RVT.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *DFF* $name] || [string match SDF* $name]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL fast]} continue
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
