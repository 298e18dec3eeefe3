# ============================================================================
# issue_place.tcl : issue unit and key queue held in channel 1
# ============================================================================
# The timing-driven placer pulls part of the issue unit toward the command
# core in channel 2, so the credit and queue-count paths cross the lanes
# twice (run-29: 144 cells, 0.39 ns lost routed; run-36: 149 cells, routed
# setup -1.062 ns into u_key_queue/used). After global placement every cell
# of u_issue and u_key_queue above channel 1 moves straight down into its
# upper 100 um, keeping its distance above channel 2's floor, as A0's placer
# leaves them. The scan chains are stitched after the move.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set channel_top    [[[$block findInst u_node1/u_macro] getBBox] yMin]
set channel2_floor [[[$block findInst u_node2/u_macro] getBBox] yMax]
set band   [expr {100 * $dbu}]
set margin [expr {20 * $dbu}]

set moved 0
foreach inst [$block getInsts] {
    if {![string match u_issue/* [$inst getName]] && ![string match u_key_queue/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $channel_top} continue
    set depth [expr {min(max($y - $channel2_floor, 0), $band)}]
    $inst setLocation $x [expr {$channel_top - $margin - $depth}]
    incr moved
}
utl::report "Issue and queue cells moved into channel 1: $moved"

source $::env(REPO_DIR)/flow/deming_lpm/scan_chains.tcl
