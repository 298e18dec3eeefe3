# ============================================================================
# blockages.tcl : placement blockages that give way to fixed cells
# ============================================================================

# A cell on a blocked site fails the legalizer's row check, so the blockage
# under a fixed cell gives way to it, in pieces either side.
proc clear_blockage {inst} {
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] >= [$box xMax] || [$area xMax] <= [$box xMin] ||
            [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
        set pieces [list [$area xMin] [$area yMin] [$box xMin] [$area yMax] \
                         [$box xMax] [$area yMin] [$area xMax] [$area yMax] \
                         [$box xMin] [$area yMin] [$box xMax] [$box yMin] \
                         [$box xMin] [$box yMax] [$box xMax] [$area yMax]]
        odb::dbBlockage_destroy $blockage
        foreach {x1 y1 x2 y2} $pieces {
            set x1 [expr {max($x1, [$area xMin])}]
            set x2 [expr {min($x2, [$area xMax])}]
            if {$x2 > $x1 && $y2 > $y1} { odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2 }
        }
    }
}
