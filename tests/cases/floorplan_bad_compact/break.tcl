# ============================================================================
# break.tcl : compact layout taken back to the frozen outline
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Core and die ten rows taller at the top, as deming_lpm's outline. The
# placed cells stay, so utilization falls below the derivative's band.
set taller [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set grown [odb::Rect]
$grown init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $taller}]
$block setCoreArea $grown
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $taller}]
$block setDieArea $grown

write_db $::env(RESULTS_DIR)/floorplan_bad.odb
