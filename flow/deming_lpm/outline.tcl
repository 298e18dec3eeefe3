# ============================================================================
# outline.tcl : row stack and outline from macro and cell areas
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro and site sizes from the LEF
# ----------------------------------------------------------------------------
set node_master   [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set level0_master [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set site          [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
if {$node_master eq "NULL" || $level0_master eq "NULL" || $site eq "NULL"} {
    utl::error FLW 1 "SRAM masters or the core site are missing from the LEFs"
}

set macro_width   [expr {[$node_master getWidth] / double($dbu)}]
set macro_height  [expr {[$node_master getHeight] / double($dbu)}]
set level0_width  [expr {[$level0_master getWidth] / double($dbu)}]
set level0_height [expr {[$level0_master getHeight] / double($dbu)}]
set site_width    [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Margins of the floorplan
# ----------------------------------------------------------------------------
set lane_width     [expr {ceil(65.0 / $site_width) * $site_width}]
set pin_keepout    15.0
set level0_clear   40.0
set local_density  0.65
# Whole sites across and whole rows up keep the rows on the track grid.
set die_margin_x   [expr {21 * $site_width}]
set die_margin_y   [expr {3 * $row_height}]

# Scan replacement comes later in this stage, and the tree, repair and spares
# add to the cells, so each channel is sized for the grown cell area.
set growth 1.20

# ----------------------------------------------------------------------------
# Cell area of each channel
# ----------------------------------------------------------------------------
# Channel 2 holds walks 2 to 5, the update engine and the APB interface, and
# channel 1 everything else.
set channel2_modules {^lpm_(apb_if|cmd_core|update_engine|status_regs)}
set channel2_names   {^u_walk[2-5]$}

set channel2_tops {}
foreach mod_inst [$block getModInsts] {
    set name [$mod_inst getName]
    if {[regexp $channel2_names $name] || [regexp $channel2_modules [[$mod_inst getMaster] getName]]} {
        lappend channel2_tops $name
    }
}

set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set area(1) 0.0
set area(2) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential]} {
        set cell_area [expr {max($cell_area, [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu))}]
    }
    set top [lindex [split [$inst getName] /] 0]
    set channel [expr {$top in $channel2_tops ? 2 : 1}]
    set area($channel) [expr {$area($channel) + $cell_area * $growth}]
}

# ----------------------------------------------------------------------------
# Row stack, south to north
# ----------------------------------------------------------------------------
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

set core_width  [expr {2 * $macro_width + 2 * $lane_width}]
set pin_edge_keepout [expr {2 * $macro_width * $pin_keepout}]

# Channel 1 loses both pin edges and u_level0 with its own pin edge.
set level0_block [expr {$level0_width * ($level0_height + $pin_keepout)}]
set channel1_need [expr {($area(1) / $local_density + 2 * $pin_edge_keepout + $level0_block) / $core_width}]
set channel1_least [expr {$level0_clear + $level0_height + 4 * $pin_keepout}]
set channel1 [snap_up [expr {max($channel1_need, $channel1_least)}] $row_height]

set channel2_need [expr {($area(2) / $local_density + 2 * $pin_edge_keepout) / $core_width}]
set channel2 [snap_up $channel2_need $row_height]

set row_a_y  $row_height
set row_b_y  [snap_up [expr {$row_a_y + $macro_height + $channel1}] $row_height]
set row_c_y  [expr {[snap_up [expr {$row_b_y + $macro_height}] $row_height] + 2 * $row_height}]
set row_d_y  [snap_up [expr {$row_c_y + $macro_height + $channel2}] $row_height]
set core_height [expr {[snap_up [expr {$row_d_y + $macro_height}] $row_height] + $row_height}]

set ::env(CORE_AREA) [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $die_margin_x + $core_width}] [expr {2 * $die_margin_y + $core_height}]]

# Later stages read the stack from the database.
foreach {key value} [list lane_width $lane_width pin_keepout $pin_keepout level0_clear $level0_clear \
                         channel1 $channel1 channel2 $channel2 row_a_y $row_a_y row_b_y $row_b_y \
                         row_c_y $row_c_y row_d_y $row_d_y] {
    odb::dbDoubleProperty_create $block plan_$key $value
}

utl::report [format "Channel cell area (grown)  1: %.0f um2  2: %.0f um2" $area(1) $area(2)]
utl::report [format "Channel heights            1: %.2f um  2: %.2f um" $channel1 $channel2]
utl::report [format "Core %.2f x %.2f um, lanes %.2f um" $core_width $core_height $lane_width]
