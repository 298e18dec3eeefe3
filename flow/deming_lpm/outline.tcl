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
# Outline of the layout
# ----------------------------------------------------------------------------
# The block setup gives the core's size and the utilization band that the
# floorplan check holds it to.
lassign $::env(CORE_OUTLINE) core_width core_height
lassign $::env(UTILIZATION_BAND) utilization_low utilization_high
# Whole sites across and whole rows up keep the rows on the track grid.
set die_margin_x [expr {21 * $site_width}]
set die_margin_y [expr {3 * $row_height}]

# ----------------------------------------------------------------------------
# Well clearance around the macros
# ----------------------------------------------------------------------------
# The widest well rule between a macro and a cell row is NBL.d, 2.2 um of
# PWell between a buried layer and an NWell of another net. Row cells draw
# NWell from 1.75 um above their VSS edge to 0.39 um past their VDD edge and
# 0.24 um past their sides, and the SRAMs draw it 0.225 um past their pin
# edge. A row that turns its VSS edge to a macro therefore needs only
# 2.2 + 0.225 - 1.75 = 0.675 um, and Metal1 needs 0.22 + 0.18 = 0.40 um.
# Rows alternate R0 (VSS below) and MX (VSS above) from the core's bottom,
# so each macro takes an even number of rows starting on an even row: the
# row below it is then MX and the row above R0, and both turn VSS to it.
set well_space      2.2
set cell_nwell_side 0.24
set cell_nwell_low  1.75
set macro_nwell_end 0.225
set metal1_reach    0.40

proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc even_up {value} { expr {2 * int(ceil($value / 2.0 - 1e-9))} }

set halo_x    [snap_up [expr {$well_space + $cell_nwell_side}] $site_width]
set halo_y    [expr {max($metal1_reach, $well_space + $macro_nwell_end - $cell_nwell_low)}]
set macro_gap [snap_up $well_space $site_width]

# Rows and gap of a macro slot, the gap split evenly above and below
set macro_rows  [even_up [expr {ceil(($macro_height + 2 * $halo_y) / $row_height - 1e-6)}]]
set level0_rows [even_up [expr {ceil(($level0_height + 2 * $halo_y) / $row_height - 1e-6)}]]
set slot_gap    [expr {($macro_rows * $row_height - $macro_height) / 2}]
set level0_gap  [expr {($level0_rows * $row_height - $level0_height) / 2}]

# ----------------------------------------------------------------------------
# Margins of the floorplan
# ----------------------------------------------------------------------------
set lane_width    [snap_down [expr {($core_width - 2 * $macro_width - $macro_gap) / 2}] $site_width]
set pin_keepout   15.0
set level0_clear  40.0
set local_density 0.65
# Channel 2 carries the pins of four macros, two pin edges on its own
# horizontal tracks, and in run-09 it overflowed by 221 on them at 36 rows.
set channel2_density 0.60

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
# Row stack
# ----------------------------------------------------------------------------
# The outline is fixed, so channel 2 is sized from its own cells and channel
# 1 takes the rest, in whole rows. From the south: an empty row, the strip
# row and row A; at the north row D and the strip row. The spacer is the two
# rows between rows B and C. Every macro slot starts on an even row.
set core_rows [expr {round($core_height / $row_height)}]
set pin_edge_keepout [expr {2 * $macro_width * $pin_keepout}]
set channel2_need [expr {($area(2) / $channel2_density + 2 * $pin_edge_keepout) / $core_width}]
set channel2_rows [even_up [expr {ceil($channel2_need / $row_height - 1e-6)}]]

set row_a 2
set row_d [expr {$core_rows - 1 - $macro_rows}]
set row_c [expr {$row_d - $channel2_rows - $macro_rows}]
set row_b [expr {$row_c - 2 - $macro_rows}]
set channel1_rows [expr {$row_b - $row_a - $macro_rows}]
if {$row_d % 2 || $row_c % 2 || $row_b % 2} {
    utl::error FLW 8 "A macro slot starts on an odd row ($row_b, $row_c, $row_d)"
}

set row_a_y [expr {$row_a * $row_height + $slot_gap}]
set row_b_y [expr {$row_b * $row_height + $slot_gap}]
set row_c_y [expr {$row_c * $row_height + $slot_gap}]
set row_d_y [expr {$row_d * $row_height + $slot_gap}]
set channel1 [expr {$channel1_rows * $row_height}]
set channel2 [expr {$channel2_rows * $row_height}]

# u_level0 takes the highest even slot that leaves it clear of row B's pins.
set level0_row [expr {int(floor(($row_b_y - $level0_clear - $level0_height - $level0_gap) / $row_height + 1e-6))}]
set level0_row [expr {$level0_row - $level0_row % 2}]
set level0_y   [expr {$level0_row * $row_height + $level0_gap}]

# Channel 1 must still hold u_level0 clear of row B's pins.
set channel1_least [expr {$level0_clear + $level0_height + 4 * $pin_keepout}]
if {$channel1 < $channel1_least} {
    utl::error FLW 2 [format "Channel 1 is %.2f um, below the %.2f um that u_level0 needs" $channel1 $channel1_least]
}

# Local density that channel 1 is left with
set level0_block  [expr {$level0_width * ($level0_height + $pin_keepout)}]
set channel1_room [expr {$channel1 * $core_width - 2 * $pin_edge_keepout - $level0_block}]

set ::env(CORE_AREA) [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $die_margin_x + $core_width}] [expr {2 * $die_margin_y + $core_height}]]

# Later stages and the floorplan check read the stack from the database.
foreach {key value} [list core_width $core_width core_height $core_height \
                         utilization_low $utilization_low utilization_high $utilization_high lane_width $lane_width pin_keepout $pin_keepout level0_clear $level0_clear \
                         channel1 $channel1 channel2 $channel2 row_a_y $row_a_y row_b_y $row_b_y \
                         row_c_y $row_c_y row_d_y $row_d_y halo_x $halo_x halo_y $halo_y macro_gap $macro_gap \
                         slot_gap $slot_gap level0_y $level0_y] {
    odb::dbDoubleProperty_create $block plan_$key $value
}

utl::report [format "Channel cell area (grown)  1: %.0f um2  2: %.0f um2" $area(1) $area(2)]
utl::report [format "Channel heights            1: %.2f um  2: %.2f um" $channel1 $channel2]
utl::report [format "Channel 1 local density    %.1f%%" [expr {100 * $area(1) / $channel1_room}]]
utl::report [format "Core %.2f x %.2f um, lanes %.2f um, macro gap %.2f um" $core_width $core_height $lane_width $macro_gap]
utl::report [format "Macro clearance            %.2f um at the sides, %.3f um at the long edges" $halo_x $halo_y]
utl::report [format "Macro slots                %d rows (gap %.2f um), u_level0 %d rows (gap %.2f um)" $macro_rows $slot_gap $level0_rows $level0_gap]
utl::report [format "Slot rows                  A %d, u_level0 %d, B %d, C %d, D %d of %d" $row_a $level0_row $row_b $row_c $row_d $core_rows]
