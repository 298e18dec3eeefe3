# ============================================================================
# clock_trunk.tcl : core_clk trunk, lane repeaters and region taps
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)/} [$inst getName] -> role]} {
        set macro($role) [$inst getBBox]
    }
}
foreach role {u_label u_nexthop u_node1 u_node2 u_node3 u_node4 u_node6} {
    if {![info exists macro($role)]} { utl::error FLW 30 "no macro for $role" }
}

set ::core_lx [um [$core xMin]]
set ::core_ux [um [$core xMax]]
set ::core_ly [um [$core yMin]]
set ::core_uy [um [$core yMax]]

set ::channel1_ly [um [$macro(u_label) yMax]]
set ::channel1_uy [um [$macro(u_node1) yMin]]
set ::channel2_ly [um [$macro(u_node2) yMax]]
set ::channel2_uy [um [$macro(u_node3) yMin]]
set ::row_a_ly    [um [$macro(u_label) yMin]]
set ::row_d_uy    [um [$macro(u_node3) yMax]]
set ::lane_west   [um [$macro(u_node1) xMin]]
set ::lane_east   [um [$macro(u_node6) xMax]]
set ::gap_lx      [um [$macro(u_node3) xMax]]
set ::gap_ux      [um [$macro(u_node4) xMin]]
set ::middle_x    [um [$macro(u_node1) xMax]]

set ::channel1_y [expr {($::channel1_ly + $::channel1_uy) / 2}]
set ::channel2_y [expr {($::channel2_ly + $::channel2_uy) / 2}]
set ::lane_west_x [expr {($::core_lx + $::lane_west) / 2}]
set ::lane_east_x [expr {($::lane_east + $::core_ux) / 2}]

# Lane windows: the spacer rows beside rows B and C, outside the macros.
set ::window_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$macro(u_node1) yMax] && [$box yMax] <= [$macro(u_node2) yMin]} {
        lappend ::window_rows $row
    }
}
if {![llength $::window_rows]} { utl::error FLW 31 "no rows between u_node1 and u_node2 for the lane windows" }
set ::spacer_box [odb::new_Rect [$macro(u_node1) xMin] [$macro(u_node1) yMax] [$macro(u_node6) xMax] [$macro(u_node2) yMin]]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Outlines that a clock buffer must avoid. Placement blockages are kept apart,
# since window and strip repeaters may stand on blocked sites.
set ::clock_taken {}
set ::clock_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} { lappend ::clock_taken [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend ::clock_blocked [$blockage getBBox] }

proc overlaps {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} { return 1 }
    }
    return 0
}

# The free site nearest (x, y) in rows that pass the test, as {x y row}.
# Standard cells there are moved aside by the legalizer, since clock buffers
# are fixed: the tree builder would otherwise pull each one to its sinks.
proc free_site {x y width row_test avoid} {
    set xdbu [dbu $x]
    set ydbu [dbu $y]
    set reach [dbu 120]
    set near {}
    foreach box [concat $::clock_taken $avoid] {
        if {[$box xMax] > $xdbu - $reach && [$box xMin] < $xdbu + $reach && [$box yMax] > $ydbu - $reach && [$box yMin] < $ydbu + $reach} {
            lappend near $box
        }
    }
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $ydbu) > $reach || [$box xMax] < $xdbu - $reach || [$box xMin] > $xdbu + $reach} continue
        if {![{*}$row_test $row]} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ydbu)}] $row]
    }
    set best ""
    set best_cost ""
    foreach entry $rows {
        lassign $entry row_gap row
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($xdbu - $width / 2 - [$box xMin]) / double($site)) * $site}]
        for {set step 0} {$step * $site < $reach} {incr step} {
            foreach x1 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x1 < [$box xMin] || $x1 + $width > [$box xMax]} continue
                set cost [expr {abs($x1 + $width / 2 - $xdbu) + $row_gap}]
                if {$best ne "" && $cost >= $best_cost} continue
                if {[overlaps $x1 [$box yMin] [expr {$x1 + $width}] [$box yMax] $near]} continue
                set best [list $x1 [$box yMin] $row]
                set best_cost $cost
            }
            if {$best ne "" && $step * $site > $best_cost} break
        }
    }
    return $best
}

source [file join [file dirname [info script]] blockages.tcl]

proc any_row {row} { return 1 }
proc window_row {row} { expr {$row in $::window_rows} }

proc clock_cell {name master x y input row_test avoid} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 37 "clock buffer $name exists already" }
    set spot [free_site $x $y [[$inst getMaster] getWidth] $row_test $avoid]
    if {$spot eq ""} { utl::error FLW 32 "no free site near $x $y for $name" }
    lassign $spot x1 y1 row
    $inst setOrient [$row getOrient]
    $inst setLocation $x1 $y1
    $inst setPlacementStatus FIRM
    lappend ::clock_taken [$inst getBBox]
    if {$row_test ne "any_row"} { clear_blockage $inst }
    if {$input ne ""} { [$inst findITerm A] connect $input }
    set output [clock_net ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

proc clock_buffer {name master x y input} {
    clock_cell $name $master $x $y $input any_row $::clock_blocked
}

# A repeater in a lane window, whose rows run on between the macros. The
# windows also hold spare groups and scan link buffers, so their repeaters
# are the narrower buf_8, which still drives the 200 um to either channel.
proc window_buffer {name side input} {
    set x [expr {$side eq "west" ? $::lane_west_x : $::lane_east_x}]
    set y [um [[[lindex $::window_rows 0] getBBox] yMax]]
    clock_cell $name sg13g2_buf_8 $x $y $input window_row [list $::spacer_box]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc centre {iterms} {
    set xs 0.0
    set ys 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [um [expr {$xs / [llength $iterms]}]] [um [expr {$ys / [llength $iterms]}]]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list [um $x] [um $y]
}

# Repeaters along a path of corners. A corner {x y} only bends the path, a
# corner {x y window SIDE} puts a repeater in that lane window, and the last
# corner gets the path's end buffer. Each stretch between those gets evenly
# spaced repeaters, at most step um apart. Returns the end buffer's output net.
set ::repeater_step 350.0
set ::crossing_step 450.0

# The point at distance along a polyline of {x y} points.
proc point_along {points distance} {
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$distance <= $length && $length > 0} {
            set share [expr {$distance / $length}]
            return [list [expr {$x + ($to_x - $x) * $share}] [expr {$y + ($to_y - $y) * $share}]]
        }
        set distance [expr {$distance - $length}]
        set x $to_x
        set y $to_y
    }
    return [list $x $y]
}

proc repeat_along {name master input corners {step ""}} {
    if {$step eq ""} { set step $::repeater_step }
    set net $input
    set count 0
    lassign [lindex $corners 0] x y
    set stretch [list [list $x $y]]
    set last [expr {[llength $corners] - 1}]
    for {set index 1} {$index <= $last} {incr index} {
        lassign [lindex $corners $index] to_x to_y kind side
        # Horizontal first, then vertical.
        lappend stretch [list $to_x [lindex $stretch end 1]] [list $to_x $to_y]
        if {$kind ne "window" && $index < $last} continue
        set length 0.0
        foreach a [lrange $stretch 0 end-1] b [lrange $stretch 1 end] {
            set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        }
        set repeaters [expr {int(ceil($length / $step)) - 1}]
        for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
            lassign [point_along $stretch [expr {$length * $repeater / ($repeaters + 1)}]] rx ry
            set net [clock_buffer ${name}_[incr count] $master $rx $ry $net]
        }
        if {$kind eq "window"} {
            set net [window_buffer ${name}_window $side $net]
        } else {
            set net [clock_buffer $name $master $to_x $to_y $net]
        }
        set stretch [list [list $to_x $to_y]]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# Returns "" beside the macro rows, in the lanes and the spacer, where a sink
# goes to the nearest tap instead.
proc region {x y} {
    if {$y < $::row_a_ly} { return strip_bottom }
    if {$y > $::row_d_uy} { return strip_top }
    if {$y < $::channel1_uy} {
        set third [expr {($::core_ux - $::core_lx) / 3.0}]
        if {$x < $::core_lx + $third} { return channel1_west }
        if {$x < $::core_lx + 2 * $third} { return channel1_middle }
        return channel1_east
    }
    if {$y > $::channel2_ly} {
        return [expr {$x < $::middle_x ? "channel2_west" : "channel2_east"}]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Gates in the channel of their registers
# ----------------------------------------------------------------------------
# A gate whose registers all lie in the other channel would send its whole
# gated clock through a lane. It is moved to the centre of its registers, so
# that its enable crosses instead. The tree builder moves gates the same way
# when it buffers them itself.
set clock_port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_port_net getITerms] {
    set gate [$iterm getInst]
    if {![string match *gcp* [[$gate getMaster] getName]]} continue
    set upper [expr {[lindex [pin_xy $iterm] 1] > $::channel2_ly}]
    set loads {}
    set across 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lappend loads $load
        if {([lindex [pin_xy $load] 1] > $::channel2_ly) != $upper} { incr across }
    }
    if {!$across || $across < [llength $loads]} continue
    lassign [centre $loads] x y
    set spot [free_site $x $y [[$gate getMaster] getWidth] any_row $::clock_blocked]
    if {$spot eq ""} { utl::error FLW 41 "no free site for [$gate getName] beside its registers" }
    lassign $spot x1 y1 row
    $gate setOrient [$row getOrient]
    $gate setLocation $x1 $y1
    lappend ::clock_taken [$gate getBBox]
    utl::report "[$gate getName] moved to the channel of its registers"
}

set gates {}
set strays {}
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [expr {[string match *gcp* [[$inst getMaster] getName]] ? "gate" : "register"}]
    if {$kind eq "gate"} { lappend gates $inst }
    lassign [pin_xy $iterm] x y
    set where [region $x $y]
    if {$where eq "" || ($kind eq "gate" && [string match strip_* $where])} {
        lappend strays [list $kind $iterm]
    } else {
        lappend ${kind}_sinks($where) $iterm
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root stands at the west pin and drives one repeated line to each hub
# of channel 1 and one across the west lane window to channel 2, which runs
# on to the east hub there. Every hub lies within about 1,800 um of the pin.
set ::clock_tree_nets {}
set ::clock_balance_points {}
set hub_y1 $::channel1_y
set hub_y2 $::channel2_y
set third [expr {($::core_ux - $::core_lx) / 3.0}]
set hub_x(channel1_west)   [expr {$::core_lx + $third / 2}]
set hub_x(channel1_middle) [expr {$::core_lx + 1.5 * $third}]
set hub_x(channel1_east)   [expr {$::core_lx + 2.5 * $third}]
set hub_x(channel2_west)   [expr {($::core_lx + $::middle_x) / 2}]
set hub_x(channel2_east)   [expr {($::middle_x + $::core_ux) / 2}]

set root [clock_buffer clock_root sg13g2_buf_16 [expr {$::core_lx + 8}] $pin_y $clock_port_net]
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_root"} { $iterm disconnect }
}

# The west hub line runs down the core edge first, clear of u_level0.
set hub(channel1_west) [repeat_along clock_trunk_channel1_west sg13g2_buf_16 $root \
    [list [list [expr {$::core_lx + 8}] $pin_y] [list [expr {$::core_lx + 8}] $hub_y1] [list $hub_x(channel1_west) $hub_y1]]]
# The lines east share their first repeater.
set east_x [expr {$::core_lx + 8 + $::repeater_step}]
set east [clock_buffer clock_trunk_east sg13g2_buf_16 $east_x $pin_y $root]
set hub(channel1_middle) [repeat_along clock_trunk_channel1_middle sg13g2_buf_16 $east \
    [list [list $east_x $pin_y] [list $hub_x(channel1_middle) $hub_y1]]]
set hub(channel1_east) [repeat_along clock_trunk_channel1_east sg13g2_buf_16 $east \
    [list [list $east_x $pin_y] [list $hub_x(channel1_east) $hub_y1]]]
set window_y [um [[[lindex $::window_rows 0] getBBox] yMin]]
set hub(channel2_west) [repeat_along clock_trunk_channel2_west sg13g2_buf_16 $root \
    [list [list [expr {$::core_lx + 8}] $pin_y] [list $::lane_west_x $pin_y] \
          [list $::lane_west_x $window_y window west] \
          [list $::lane_west_x [expr {$::channel2_ly + 8}]] [list $hub_x(channel2_west) $hub_y2]]]
set hub(channel2_east) [repeat_along clock_trunk_channel2_east sg13g2_buf_16 $hub(channel2_west) \
    [list [list $hub_x(channel2_west) $hub_y2] [list $hub_x(channel2_east) $hub_y2]]]

# ----------------------------------------------------------------------------
# Gated nets: a strong buffer beside each gate
# ----------------------------------------------------------------------------
# A gated net with registers in both channels is split at that buffer. Its
# far part crosses in the nearer lane window, so each channel gets a
# tree of its own, and post_cts.tcl delays the near part to match.
set crossing_gates {}
foreach gate $gates {
    set name [string map {/u_cell {} / _ \\[ {} \\] {} . _} [$gate getName]]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set box [$gate getBBox]
    set gate_x [expr {[um [$box xMax]] + 6}]
    set gate_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set strong [clock_buffer clock_gate_${name} sg13g2_buf_16 $gate_x $gate_y $gated]
    move_loads $loads $strong

    set near {}
    set far {}
    set gate_upper [expr {$gate_y > $::channel2_ly}]
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        if {($y > $::channel2_ly) == $gate_upper} { lappend near $iterm } else { lappend far $iterm }
    }
    if {![llength $far]} {
        lappend ::clock_tree_nets [$strong getName]
        continue
    }

    lassign [centre $far] far_x far_y
    set west_path [expr {abs($gate_x - $::lane_west_x) + abs($far_x - $::lane_west_x)}]
    set east_path [expr {abs($gate_x - $::lane_east_x) + abs($far_x - $::lane_east_x)}]
    set side [expr {$west_path <= $east_path ? "west" : "east"}]
    set lane_x [set ::lane_${side}_x]
    set near_edge [expr {$gate_upper ? $::channel2_ly + 8 : $::channel1_uy - 8}]
    set far_edge  [expr {$gate_upper ? $::channel1_uy - 8 : $::channel2_ly + 8}]
    set near_name clock_gate_${name}_[expr {$gate_upper ? "channel2" : "channel1"}]
    set far_name  clock_gate_${name}_[expr {$gate_upper ? "channel1" : "channel2"}]

    # The far part leaves its channel along the macro edge, clear of u_level0.
    if {[llength $near]} {
        set near_net [clock_buffer $near_name sg13g2_buf_16 [expr {$gate_x + 12}] $gate_y $strong]
        move_loads $near $near_net
        lappend ::clock_tree_nets [$near_net getName]
    }
    set far_net [repeat_along $far_name sg13g2_buf_16 $strong \
        [list [list $gate_x $gate_y] [list $gate_x $near_edge] [list $lane_x $near_edge] \
              [list $lane_x $window_y window $side] [list $lane_x $far_edge] [list $far_x $far_y]] $::crossing_step]
    move_loads $far $far_net
    lappend ::clock_tree_nets [$far_net getName]
    if {[llength $near]} { lappend ::clock_balance_points [list split $near_name/A $far_name/A] }
    lappend crossing_gates $gate
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer beside its clock pin, outside the pin keep-out,
# fed with the gates of its region so that it leads its read registers.
# post_cts.tcl joins the pin.
set ::sram_clock_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry name original
    set pin [[$block findInst $name] findITerm A_CLK]
    lassign [pin_xy $pin] x y
    set macro_box [[$block findInst $name] getBBox]
    set y [expr {$y > [um [$macro_box yMax]] - 1 ? $y + 18 : $y - 18}]
    set role [lindex [split $name /] 0]
    set net [clock_buffer clock_sram_$role sg13g2_buf_8 $x $y ""]
    lappend ::sram_clock_buffers [list $name [$net getName]]
    set iterm [[$block findInst clock_sram_$role] findITerm A]
    set where [region $x $y]
    if {$where eq ""} {
        lappend strays [list gate $iterm]
    } else {
        lappend gate_sinks($where) $iterm
    }
}

# ----------------------------------------------------------------------------
# Sinks outside every region
# ----------------------------------------------------------------------------
# A tap stands at the centre of the sinks inside its region. A flop or gate
# in a lane window, the spacer or beside a macro joins the nearest tap of its
# kind, so that it is clocked from wherever it stands.
set channel_regions {channel1_west channel1_middle channel1_east channel2_west channel2_east}
foreach kind {gate register} {
    foreach where $channel_regions {
        if {[info exists ${kind}_sinks($where)] && [llength [set ${kind}_sinks($where)]]} {
            set tap_xy($kind,$where) [centre [set ${kind}_sinks($where)]]
        }
    }
}
foreach stray $strays {
    lassign $stray kind iterm
    lassign [pin_xy $iterm] x y
    set nearest ""
    foreach where $channel_regions {
        if {![info exists tap_xy($kind,$where)]} continue
        lassign $tap_xy($kind,$where) tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $where
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} { utl::error FLW 34 "no $kind tap for the clock sink at $x $y" }
    lappend ${kind}_sinks($nearest) $iterm
    utl::report [format "Clock sink %s at %.1f %.1f joins the %s tap of %s, %.0f um away" \
        [[$iterm getInst] getName] $x $y $kind $nearest $nearest_distance]
}

# ----------------------------------------------------------------------------
# Region taps
# ----------------------------------------------------------------------------
# Each channel region gets one tap for its gates and SRAM buffers and one for
# its ungated registers, each at the centre of its sinks. Gates whose nets
# cross a lane have the deepest trees, so they get a tap of their own that
# runs straight from the root and drives them without a tree.
foreach gate $crossing_gates {
    set iterm [$gate findITerm CLK]
    foreach where $channel_regions {
        if {![info exists gate_sinks($where)] || $iterm ni $gate_sinks($where)} continue
        set gate_sinks($where) [lsearch -all -inline -not -exact $gate_sinks($where) $iterm]
        lappend crossing_sinks([lindex [split $where _] 0]) $iterm
    }
}
# Sinks in groups of at most eight neighbours, each group a seed and the
# sinks nearest to it.
proc neighbour_groups {iterms} {
    set left [lsort -real -index 1 [lmap iterm $iterms { list $iterm {*}[pin_xy $iterm] }]]
    set groups {}
    while {[llength $left]} {
        lassign [lindex $left 0] seed seed_x seed_y
        set ranked [lsort -real -index 0 [lmap entry $left {
            lassign $entry iterm x y
            list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $entry
        }]]
        lappend groups [lmap pair [lrange $ranked 0 7] { lindex $pair 1 0 }]
        set left [lmap pair [lrange $ranked 8 end] { lindex $pair 1 }]
    }
    return $groups
}

# More than eight such gates in a channel (nine in the compact layout's
# channel 1) take one line each group of eight neighbours, within the
# Liberty fanout limit.
foreach channel {channel1 channel2} {
    if {![info exists crossing_sinks($channel)]} continue
    set groups [list $crossing_sinks($channel)]
    if {[llength $crossing_sinks($channel)] > 8} { set groups [neighbour_groups $crossing_sinks($channel)] }
    set count 0
    foreach sinks $groups {
        lassign [centre $sinks] x y
        incr count
        set name clock_tap_${channel}_crossing_gates[expr {$count > 1 ? "_group$count" : ""}]
        if {$channel eq "channel1"} {
            set net [repeat_along $name sg13g2_buf_16 $east [list [list $east_x $pin_y] [list $x $y]] $::crossing_step]
        } else {
            set net [repeat_along $name sg13g2_buf_16 $root \
                [list [list [expr {$::core_lx + 8}] $pin_y] [list $::lane_west_x $pin_y] \
                      [list $::lane_west_x $window_y window west] [list $::lane_west_x [expr {$::channel2_ly + 8}]] \
                      [list $x $y]] $::crossing_step]
        }
        move_loads $sinks $net
        lappend ::clock_balance_points [list group $name/A [lmap iterm $sinks { expr {"[[$iterm getInst] getName]/CLK"} }]]
    }
}

foreach where $channel_regions {
    if {[info exists gate_sinks($where)] && [llength $gate_sinks($where)]} {
        # Gates sit in a few clusters, so two levels of buffers reach them
        # faster than a tree built for spread registers.
        lassign [centre $gate_sinks($where)] x y
        set name clock_tap_${where}_gates
        set tap [clock_buffer $name sg13g2_buf_16 $x $y $hub($where)]
        set groups [neighbour_groups $gate_sinks($where)]
        if {[llength $groups] > 8} { utl::error FLW 39 "$where has more than 64 gates" }
        if {[llength $groups] == 1} {
            move_loads $gate_sinks($where) $tap
        } else {
            set count 0
            foreach group $groups {
                lassign [centre $group] x y
                move_loads $group [clock_buffer ${name}_[incr count] sg13g2_buf_16 $x $y $tap]
            }
        }
        set gate_pins [lmap iterm $gate_sinks($where) {
            if {[string match clock_sram_* [[$iterm getInst] getName]]} continue
            expr {"[[$iterm getInst] getName]/CLK"}
        }]
        lappend ::clock_balance_points [list group $name/A $gate_pins]
    }
    if {[info exists register_sinks($where)]} {
        lassign $tap_xy(register,$where) x y
        set net [clock_buffer clock_tap_${where}_registers sg13g2_buf_16 $x $y $hub($where)]
        move_loads $register_sinks($where) $net
        lappend ::clock_tree_nets [$net getName]
        lappend ::clock_balance_points [list tap clock_tap_${where}_registers/A]
    }
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------
# Strip flops can be reached only along their row, from a lane beside row A
# or through the gap in row D. Each strip half gets a tap at that end and a
# chain of small repeaters in the gaps between its spare groups, so that no
# clock net runs more than strip_run um along the row.
set ::strip_run 250.0
set ::strip_taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $::row_a_ly + 0.01 || [um [$box yMin]] >= $::row_d_uy - 0.01} { lappend ::strip_taken $box }
}
proc strip_row {row} {
    set box [$row getBBox]
    expr {[um [$box yMax]] <= $::row_a_ly + 0.01 || [um [$box yMin]] >= $::row_d_uy - 0.01}
}

proc strip_chain {name input feed_x strip_y iterms} {
    set sorted [lsort -real -index 0 [lmap iterm $iterms { list [expr {abs([lindex [pin_xy $iterm] 0] - $feed_x)}] $iterm }]]
    set driver $input
    set driver_x $feed_x
    set loads 0
    set count 0
    foreach pair $sorted {
        set iterm [lindex $pair 1]
        set x [lindex [pin_xy $iterm] 0]
        if {abs($x - $driver_x) > $::strip_run || $loads == 6} {
            set driver [clock_cell ${name}_strip[incr count] sg13g2_buf_4 $x $strip_y $driver strip_row $::strip_taken]
            set driver_x $x
            set loads 0
        }
        $iterm disconnect
        $iterm connect $driver
        incr loads
    }
}

foreach where {strip_bottom strip_top} {
    foreach side {west east} { set strip($where,$side) {} }
    if {![info exists register_sinks($where)]} continue
    set split [expr {$where eq "strip_bottom" ? $::middle_x : ($::gap_lx + $::gap_ux) / 2}]
    foreach iterm $register_sinks($where) {
        lappend strip($where,[expr {[lindex [pin_xy $iterm] 0] < $split ? "west" : "east"}]) $iterm
    }
}
set bottom_y [expr {($::core_ly + $::row_a_ly) / 2}]
set top_y    [expr {($::row_d_uy + $::core_uy) / 2}]
set corner_y [expr {$::channel1_ly + 12}]
set gap_x    [expr {($::gap_lx + $::gap_ux) / 2}]
set gap_y    [expr {$::row_d_uy - 12}]
set feeds [list \
    strip_bottom west $::lane_west_x $corner_y $bottom_y channel1_west \
    strip_bottom east $::lane_east_x $corner_y $bottom_y channel1_east \
    strip_top    west [expr {$gap_x - 20}] $gap_y $top_y channel2_west \
    strip_top    east [expr {$gap_x + 20}] $gap_y $top_y channel2_east]
foreach {where side x y strip_y from} $feeds {
    if {![llength $strip($where,$side)]} continue
    set name clock_${where}_$side
    set tap [repeat_along $name sg13g2_buf_16 $hub($from) [list [list $hub_x($from) [expr {$from in {channel1_west channel1_east} ? $hub_y1 : $hub_y2}]] [list $x $y]]]
    strip_chain $name $tap $x $strip_y $strip($where,$side)
    lappend ::clock_balance_points [list tap $name/A]
}

# ----------------------------------------------------------------------------
# Tree builder on the taps only
# ----------------------------------------------------------------------------
# Without the list the tree builder buffers the trunk again. apb_clk keeps
# a tree of its own under its pin.
lappend ::clock_tree_nets [[[$block findBTerm apb_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tree_nets}"
utl::report "Clock trunk: [llength $::clock_tree_nets] nets for the tree builder, [llength $::clock_balance_points] balance points"
