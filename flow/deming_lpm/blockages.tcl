# ============================================================================
# blockages.tcl : placement blockages that give way to fixed cells
# ============================================================================

# A cell on a blocked site fails the legalizer's row check, so the blockage
# under a fixed cell gives way to it, in pieces either side. The outline is
# copied before the blockage is destroyed, since its box goes with it.
proc clear_blockage {inst} {
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] ax1 ay1 ax2 ay2
        if {$ax1 >= [$box xMax] || $ax2 <= [$box xMin] || $ay1 >= [$box yMax] || $ay2 <= [$box yMin]} continue
        set pieces [list $ax1 $ay1 [$box xMin] $ay2 \
                         [$box xMax] $ay1 $ax2 $ay2 \
                         [$box xMin] $ay1 [$box xMax] [$box yMin] \
                         [$box xMin] [$box yMax] [$box xMax] $ay2]
        odb::dbBlockage_destroy $blockage
        foreach {x1 y1 x2 y2} $pieces {
            set x1 [expr {max($x1, $ax1)}]
            set x2 [expr {min($x2, $ax2)}]
            if {$x2 > $x1 && $y2 > $y1} { odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2 }
        }
    }
}
