# Revision field

source flow/common/free_sites.tcl

# Each bit's tie-high and tie-low cell stand side by side, the pairs
# stacked beside the slave's registers, so that moving a bit's connection
# from one to the other is a short wire in metal alone. Neither the cells
# nor the bit's net may be touched by repair or by the tie fan-out split.
set slave_x {}
set slave_y {}
foreach inst [$block getInsts] {
    if {![string match "u_axi.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    lappend slave_x $x
    lappend slave_y $y
}
if {![llength $slave_x]} { error "revision: no register of u_axi" }
set x [lindex [lsort -integer $slave_x] [expr {[llength $slave_x] / 2}]]
set y [lindex [lsort -integer $slave_y] [expr {[llength $slave_y] / 2}]]

for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [$block findInst "u_revision.g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} { error "revision: no tie cell pair for bit $bit" }
    place_near [list $high $low] $x $y
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    set box [$high getBBox]
    puts [format "revision: bit %d tie cells at %.2f %.2f" $bit \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
