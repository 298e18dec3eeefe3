# ============================================================================
# congestion.tcl : global route of a stage, overflow and maps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CONGESTION_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)

set report_dir $::env(REPORTS_DIR)
if {![grt::have_routes]} {
    pin_access
    global_route -allow_congestion -verbose -congestion_iterations 30 \
        -congestion_report_file $report_dir/congestion_$stage.rpt
}

# ----------------------------------------------------------------------------
# Overflow by layer and floorplan region
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lane  [expr {round([[odb::dbDoubleProperty_find $block plan_lane_width] getValue] * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)/} [$inst getName] -> role]} { set macro($role) [$inst getBBox] }
}

# Bands from south to north, each up to its upper edge.
set bands [list A [$macro(u_label) yMax] ch1 [$macro(u_node1) yMin] B-C [$macro(u_node2) yMax] \
                ch2 [$macro(u_node3) yMin] D [$core yMax]]
proc region {x y} {
    set column middle
    if {$x < [$::core xMin] + $::lane} { set column west }
    if {$x >= [$::core xMax] - $::lane} { set column east }
    foreach {band top} $::bands {
        if {$y < $top} { return "$band/$column" }
    }
    return "D/$column"
}

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set total 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} continue
    array unset overflow
    set sum 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
            if {$excess <= 0} continue
            set key [region [lindex $xs $i] [lindex $ys $j]]
            if {![info exists overflow($key)]} { set overflow($key) 0 }
            set overflow($key) [expr {$overflow($key) + $excess}]
            set sum [expr {$sum + $excess}]
        }
    }
    set total [expr {$total + $sum}]
    set worst {}
    foreach key [lsort [array names overflow]] { lappend worst "$key [format %.0f $overflow($key)]" }
    puts [format "OVERFLOW %-7s %7.0f   %s" [$layer getName] $sum [join $worst {, }]]
}
puts [format "OVERFLOW total   %7.0f" $total]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
if {[info exists ::env(CONGESTION_IMAGE)]} {
    save_image -resolution 2.0 -display_option [list "Heat Maps/Routing Congestion" true] \
        -display_option [list "Nets/Signal" false] -display_option [list "Nets/Power" false] \
        $::env(CONGESTION_IMAGE)_congestion.png
    save_image -resolution 2.0 -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false] \
        $::env(CONGESTION_IMAGE)_place.png
}
