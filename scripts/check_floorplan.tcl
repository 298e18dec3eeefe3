# ============================================================================
# check_floorplan.tcl : placed block against floorplan and scan targets
# ============================================================================

if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failures {}
set notes {}

proc um {value} { expr {$value / double($::dbu)} }

proc fail {text} { lappend ::failures $text }

proc plan {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] plan_$name]
    if {$property eq "NULL"} { error "database holds no floorplan value $name" }
    $property getValue
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_band  [list [plan utilization_low] [plan utilization_high]]
set spare_share_least 0.03
set spare_reach       100.0
set lane_least        60.0
set gap_least         130.0
set level0_clear      {35.0 45.0}
set keepout           [plan pin_keepout]
set top_layer         Metal5

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ----------------------------------------------------------------------------
# Outline of the layout's plan
# ----------------------------------------------------------------------------
# The die adds whole rows and sites around the core: 21 sites at each side
# and three rows below and above it.
set planned_core [list [plan core_width] [plan core_height]]
set site         [[lindex [$block getRows] 0] getSite]
set planned_die  [list [expr {[plan core_width] + 42 * [um [$site getWidth]]}] [expr {[plan core_height] + 6 * [um [$site getHeight]]}]]
set die [$block getDieArea]
set core_size [list [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
set die_size  [list [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
foreach {what size planned} [list core $core_size $planned_core die $die_size $planned_die] {
    lappend notes [format "%s %.2f x %.2f um" $what {*}$size]
    foreach measured $size target $planned {
        if {abs($measured - $target) > 0.005} {
            fail [format "%s is %.2f x %.2f um, not the planned %.2f x %.2f um" $what {*}$size {*}$planned]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Macros: role, row and pin edge
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {(?:^|/)(u_label|u_nexthop|u_level0|u_node[1-6])(?:/|$)} [$inst getName] -> role]} {
        set macro($role) $inst
    } else {
        fail "macro [$inst getName] has no role"
    }
}

# Pins face N or S, from the placed signal pins against the outline.
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] + [$pin yMax] < 2 * $middle} { incr low } else { incr high }
    }
    if {$low && $high} { return both }
    expr {$low ? "S" : "N"}
}

set expected {
    u_label   A west N
    u_nexthop A east N
    u_level0  1 west S
    u_node1   B west S
    u_node6   B east S
    u_node2   C west N
    u_node5   C east N
    u_node3   D west S
    u_node4   D east S
}

foreach {role row side edge} $expected {
    if {![info exists macro($role)]} { fail "no macro for $role"; continue }
    set inst $macro($role)
    set box [$inst getBBox]
    set lx($role) [um [$box xMin]]
    set ly($role) [um [$box yMin]]
    set ux($role) [um [$box xMax]]
    set uy($role) [um [$box yMax]]
    if {[pin_side $inst] ne $edge} { fail "$role pins face [pin_side $inst], not $edge" }
    set centre [expr {($lx($role) + $ux($role)) / 2}]
    if {($side eq "west") != ($centre < ($core_lx + $core_ux) / 2)} { fail "$role is not on the $side side" }
}

if {[array size lx] == 9} {
    # Rows south to north
    foreach {lower upper} {u_label u_level0 u_level0 u_node1 u_node1 u_node2 u_node2 u_node3} {
        if {$uy($lower) > $ly($upper)} { fail "$upper does not stand north of $lower" }
    }
    foreach {one other} {u_label u_nexthop u_node1 u_node6 u_node2 u_node5 u_node3 u_node4} {
        if {abs($ly($one) - $ly($other)) > 0.01} { fail "$one and $other are not in one row" }
    }

    # Lanes, row D gap and u_level0
    foreach role {u_label u_node1 u_node2 u_level0} {
        if {$lx($role) - $core_lx < $lane_least} { fail "$role leaves a west lane of [format %.1f [expr {$lx($role) - $core_lx}]] um" }
    }
    foreach role {u_nexthop u_node6 u_node5} {
        if {$core_ux - $ux($role) < $lane_least} { fail "$role leaves an east lane of [format %.1f [expr {$core_ux - $ux($role)}]] um" }
    }
    if {abs($lx(u_node3) - $core_lx) > 0.01 || abs($ux(u_node4) - $core_ux) > 0.01} { fail "row D is not at the core edges" }
    if {$lx(u_node4) - $ux(u_node3) < $gap_least} { fail "row D gap is [format %.1f [expr {$lx(u_node4) - $ux(u_node3)}]] um" }
    set clear [expr {$ly(u_node1) - $uy(u_level0)}]
    if {$clear < [lindex $level0_clear 0] || $clear > [lindex $level0_clear 1]} { fail "u_level0 stands [format %.1f $clear] um below row B" }

    # Strips and spacer
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    if {$ly(u_label) - $core_ly < $row_height - 0.01} { fail "no cell row south of row A" }
    if {$core_uy - $uy(u_node3) < $row_height - 0.01} { fail "no cell row north of row D" }
    set spacer [expr {$ly(u_node2) - $uy(u_node1) - 2 * [plan slot_gap]}]
    if {abs($spacer - 2 * $row_height) > 0.01} { fail "spacer is [format %.2f $spacer] um between its macro gaps" }
}

# ----------------------------------------------------------------------------
# Well clearance around the macros
# ----------------------------------------------------------------------------
set halo_x [expr {round([plan halo_x] * $dbu)}]
set halo_y [expr {round([plan halo_y] * $dbu)}]
set crowded 0
foreach role [array names macro] {
    set box [$macro($role) getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
            [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
            if {[incr crowded] <= 5} { fail [format "a cell row at (%.2f %.2f) stands within the clearance of %s" [um [$row_box xMin]] [um [$row_box yMin]] $role] }
        }
    }
}
lappend notes [format "macro clearance %.2f um at the sides and %.2f um at the long edges" [plan halo_x] [plan halo_y]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lappend notes [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 outside macros)" \
    [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}]]
lassign $utilization_band utilization_low utilization_high
if {$utilization > $utilization_high} { fail [format "utilization %.1f%% above %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_high}]] }
if {$utilization < $utilization_low} { fail [format "utilization %.1f%% below %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_low}]] }

# ----------------------------------------------------------------------------
# Channel densities and lane crossings
# ----------------------------------------------------------------------------
if {[array size lx] == 9} {
    set bands [list channel_1 $uy(u_label) $ly(u_node1) channel_2 $uy(u_node2) $ly(u_node3)]
    foreach {band y1 y2} $bands {
        set free [expr {($core_ux - $core_lx) * ($y2 - $y1)}]
        foreach role [array names macro] {
            set overlap [expr {max(0, min($uy($role), $y2) - max($ly($role), $y1)) * ($ux($role) - $lx($role))}]
            set free [expr {$free - $overlap}]
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set overlap [expr {max(0, min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)) * [um [expr {[$box xMax] - [$box xMin]}]]}]
            set free [expr {$free - $overlap}]
        }
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller]} continue
            set box [$inst getBBox]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$y >= $y1 && $y < $y2} { set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}] }
        }
        lappend notes [format "%s density %.1f%% (%.0f um2 of cells in %.0f um2 free)" $band [expr {100 * $used / $free}] $used $free]
    }

    # A net with pins on both sides of rows B and C crosses them in a lane.
    set south_limit $ly(u_node1)
    set north_limit $uy(u_node2)
    set middle [expr {($core_lx + $core_ux) / 2}]
    set crossings(west) 0
    set crossings(east) 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set south 0
        set north 0
        set xs {}
        foreach iterm [$net getITerms] {
            set box [expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$y < $south_limit} { set south 1 }
            if {$y > $north_limit} { set north 1 }
        }
        if {$south && $north} {
            set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            incr crossings([expr {$mean < $middle ? "west" : "east"}])
        }
    }
    lappend notes "lane crossings west $crossings(west), east $crossings(east) (by the mean x of each net's pins)"
}

# ----------------------------------------------------------------------------
# Pin-edge keep-outs
# ----------------------------------------------------------------------------
# Only spare groups and the diodes of the SRAM pins may stand in the keep-out
# of a pin edge.
foreach role [array names macro] {
    set box [$macro($role) getBBox]
    if {[pin_side $macro($role)] eq "N"} {
        set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($keepout * $dbu)}]]
    } else {
        set zone [list [$box xMin] [expr {[$box yMin] - round($keepout * $dbu)}] [$box xMax] [$box yMin]]
    }
    set zones($role) $zone
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master isFiller]} continue
    if {[string match sram_diode_* [$inst getName]] && [$master getName] eq "sg13g2_antennanp"} continue
    set box [$inst getBBox]
    foreach role [array names zones] {
        lassign $zones($role) x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {[incr intruders] <= 5} { fail "[$inst getName] stands in the pin keep-out of $role" }
        }
    }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells in pin keep-outs" }

# Unpinned edges carry no blockage. The lanes beside the macro rows are
# blocked whole for the crossings, and the spacer and strips between their
# spare groups.
set lane_width [plan lane_width]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set matched [expr {[um [$box xMax]] <= $core_lx + $lane_width + 0.01 || [um [$box xMin]] >= $core_ux - $lane_width - 0.01}]
    if {[array size lx] == 9} {
        if {[um [$box xMax]] <= $lx(u_label) + 0.01 || [um [$box xMin]] >= $ux(u_nexthop) - 0.01} { set matched 1 }
        set low  [um [$box yMin]]
        set high [um [$box yMax]]
        if {($low >= $uy(u_node1) - 0.01 && $high <= $ly(u_node2) + 0.01) || $high <= $ly(u_label) + 0.01 || $low >= $uy(u_node3) - 0.01} {
            set matched 1
        }
    }
    foreach role [array names zones] {
        lassign $zones($role) x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { set matched 1 }
    }
    if {!$matched} { fail [format "placement blockage at (%.1f %.1f) is not on a pin edge" [um [$box xMin]] [um [$box yMin]]] }
}

# ----------------------------------------------------------------------------
# Port sides
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

if {[array size lx] == 9} {
    set channel1 [list [expr {$uy(u_label)}] [expr {$ly(u_node1)}]]
    set sides [list \
        {key_* core_clk core_rst_n} west  $channel1 \
        {res_*}                     east  $channel1 \
        {apb_*}                     north [list $ux(u_node3) $lx(u_node4)] \
        {scan_in* scan_en test_mode} south [list $core_lx [expr {$core_lx + [plan lane_width]}]] \
        {scan_out*}                 south [list [expr {$core_ux - [plan lane_width]}] $core_ux]]
    set misplaced 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set found 0
        foreach {patterns edge span} $sides {
            foreach pattern $patterns {
                if {!$found && [string match $pattern $name]} {
                    set found 1
                    set box [$bterm getBBox]
                    set along [expr {$edge in {west east} ? [um [expr {([$box yMin] + [$box yMax]) / 2}]] : [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
                    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [port_edge $bterm] ne $edge ||
                        $along < [lindex $span 0] || $along > [lindex $span 1]} {
                        if {[incr misplaced] <= 5} { fail "port $name is not $edge within [format {%.0f-%.0f} {*}$span] um" }
                    }
                }
            }
        }
        if {!$found} { fail "port $name has no planned edge" }
    }
    if {$misplaced > 5} { fail "[expr {$misplaced - 5}] more ports misplaced" }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $::env($variable)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { fail "$variable is $::env($variable), above $top_layer" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    fail "supply [$net getName] uses TopMetal2"
                    break
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set wire_top 0
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set wire_top 1 }
        }
        if {$wire_top} { fail "net [$net getName] is routed above $top_layer" }
    }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
lappend notes [format "spare cells %.0f um2, %.1f%% of cell area" $spare_area [expr {100 * $share}]]
if {$share < $spare_share_least} { fail [format "spare share %.1f%% below 3%%" [expr {100 * $share}]] }

# A group's distance from a point is that of its nearest cell outline.
array unset group_box
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[info exists group_box($group)]} {
        lassign $group_box($group) x1 y1 x2 y2
        lassign $outline bx1 by1 bx2 by2
        set outline [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
    }
    set group_box($group) $outline
}
# Groups are sorted into 100 um buckets, and a point on a 2.5 um grid looks
# at its own bucket and the eight around it.
set bucket 100.0
array unset nearby
foreach group [array names group_box] {
    lassign $group_box($group) x1 y1 x2 y2
    for {set i [expr {int(floor(($x1 - $core_lx) / $bucket))}]} {$i <= int(floor(($x2 - $core_lx) / $bucket))} {incr i} {
        for {set j [expr {int(floor(($y1 - $core_ly) / $bucket))}]} {$j <= int(floor(($y2 - $core_ly) / $bucket))} {incr j} {
            lappend nearby($i,$j) $group_box($group)
        }
    }
}
set worst 0.0
set worst_point {}
for {set x $core_lx} {$x <= $core_ux} {set x [expr {$x + 2.5}]} {
    set i [expr {int(floor(($x - $core_lx) / $bucket))}]
    for {set y $core_ly} {$y <= $core_uy} {set y [expr {$y + 2.5}]} {
        set j [expr {int(floor(($y - $core_ly) / $bucket))}]
        set nearest 1e9
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                if {![info exists nearby([expr {$i + $di}],[expr {$j + $dj}])]} continue
                foreach box $nearby([expr {$i + $di}],[expr {$j + $dj}]) {
                    lassign $box gx1 gy1 gx2 gy2
                    set dx [expr {max($gx1 - $x, 0.0, $x - $gx2)}]
                    set dy [expr {max($gy1 - $y, 0.0, $y - $gy2)}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$distance < $nearest} { set nearest $distance }
                }
            }
        }
        if {$nearest > $worst} { set worst $nearest; set worst_point [list $x $y] }
    }
}
lappend notes [format "spare groups %d, farthest core point %.1f um from one, at (%.1f %.1f)" \
    [array size group_box] $worst {*}$worst_point]
if {$worst > $spare_reach} {
    fail [format "a core point lies %.1f um from the nearest spare group" $worst]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain_flops 0
set scan_flops  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match sg13g2_sdf* [$master getName]]} { lappend scan_flops $inst; continue }
    if {[string match sg13g2_dl* [$master getName]] || [string match *lgcp* [$master getName]]} continue
    if {[incr plain_flops] <= 5} { fail "[$inst getName] ([$master getName]) is not a scan flop" }
}
if {$plain_flops > 5} { fail "[expr {$plain_flops - 5}] more flops without scan" }

# Chains are traced from scan_in to scan_out once stitched, through any
# buffers that repair put on the way.
proc next_in_chain {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
    if {$depth > 10} { return "" }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

source [file join [file dirname [info script]] clock_root.tcl]

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing"; continue }
    set next [next_in_chain [$port getNet]]
    if {$next eq ""} continue
    incr stitched
    set length 0
    set clocks {}
    set last ""
    while {$next ne "" && [string match *dbInst* $next]} {
        set last $next
        incr length
        lappend clocks [clock_root [[$next findITerm CLK] getNet]]
        set q [$next findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL" || $length > 100000} { set next ""; break }
        set next [next_in_chain [$q getNet]]
    }
    if {$next eq "" || [$next getName] ne "scan_out\[$chain\]"} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {[llength [lsort -unique $clocks]] > 1} { fail "chain $chain mixes clocks [lsort -unique $clocks]" }
    if {$last ne "" && [regexp {/meta(\[|\$|$)} [$last getName]]} { fail "chain $chain ends on synchronizer stage [$last getName]" }
    lappend notes "chain $chain: $length flops"
}
if {!$stitched} { lappend notes "scan chains are not stitched yet ([llength $scan_flops] scan flops)" }
if {$stitched && $stitched < 8} { fail "only $stitched of 8 chains are stitched" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach note $notes { puts "NOTE $note" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $database"
    exit 1
}
puts "check_floorplan: clean ($database)"
