# ============================================================================
# pins.tcl : port edges by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

proc plan {name} {
    [odb::dbDoubleProperty_find [ord::get_db_block] plan_$name] getValue
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { utl::error FLW 2 "No port matches $args" }
    return $names
}

set macro_width  [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double($dbu)}]
set keepout      [plan pin_keepout]
set lane         [plan lane_width]

# ----------------------------------------------------------------------------
# West and east at channel 1
# ----------------------------------------------------------------------------
set channel1_ly [expr {$core_ly + [plan row_a_y] + $macro_height + $keepout}]
set channel1_uy [expr {$core_ly + [plan row_b_y] - $keepout}]

set_io_pin_constraint -pin_names [ports key_* core_clk core_rst_n] -region left:$channel1_ly-$channel1_uy
set_io_pin_constraint -pin_names [ports res_*] -region right:$channel1_ly-$channel1_uy

# ----------------------------------------------------------------------------
# North in the row D gap
# ----------------------------------------------------------------------------
set gap_lx [expr {$core_lx + $macro_width}]
set gap_ux [expr {$core_ux - $macro_width}]

set_io_pin_constraint -pin_names [ports apb_*] -region top:$gap_lx-$gap_ux

# ----------------------------------------------------------------------------
# South at the lanes
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports scan_in* scan_en test_mode] -region bottom:$core_lx-[expr {$core_lx + $lane}]
set_io_pin_constraint -pin_names [ports scan_out*] -region bottom:[expr {$core_ux - $lane}]-$core_ux
