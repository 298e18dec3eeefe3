# ============================================================================
# post_cts.tcl : SRAM clock pins, tree balance, budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# clock_pins.tcl held them off the tree builder. Each joins the buffer that
# clock_trunk.tcl set beside it.
foreach entry $::sram_clock_buffers {
    lassign $entry name net_name
    [[$block findInst $name] findITerm A_CLK] connect [$block findNet $net_name]
}
global_connect

# ----------------------------------------------------------------------------
# Leaf loads
# ----------------------------------------------------------------------------
# Input pins on a leaf buffer's output net, or none where a load is not a
# register.
proc leaf_loads {inst} {
    if {![string match clkbuf_* [$inst getName]]} { return {} }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} { return {} }
        lappend loads $iterm
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------
# Where the legalizer found no room at a leaf buffer's cluster, it moved the
# buffer up to 650 um away, and the leaf net broke the slew limit. Such a
# buffer is fixed at the free site nearest its registers instead, with a
# repeater half way when its driver is far from there too. The placement
# procedures are clock_trunk.tcl's.
set leaf_reach 150.0
set moved 0
set repeaters 0
foreach inst [$block getInsts] {
    set loads [leaf_loads $inst]
    if {![llength $loads]} continue
    set output [$inst findITerm X]
    lassign [centre $loads] x y
    lassign [pin_xy $output] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
    set spot [free_site $x $y [[$inst getMaster] getWidth] any_row $::clock_blocked]
    if {$spot eq ""} continue
    lassign $spot x1 y1 row
    $inst setOrient [$row getOrient]
    $inst setLocation $x1 $y1
    $inst setPlacementStatus FIRM
    lappend ::clock_taken [$inst getBBox]
    incr moved

    set input [$inst findITerm A]
    set parent ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set parent $iterm }
    }
    if {$parent eq ""} continue
    lassign [pin_xy $parent] parent_x parent_y
    if {abs($x - $parent_x) + abs($y - $parent_y) <= $::repeater_step} continue
    set net [clock_buffer clock_leaf_repeater_[incr repeaters] sg13g2_buf_8 \
        [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}] [$input getNet]]
    $input disconnect
    $input connect $net
}

# ----------------------------------------------------------------------------
# Leaves across a channel
# ----------------------------------------------------------------------------
# For a gated net with a few registers scattered along a channel, the tree
# builder can give one leaf registers 1,500 um apart (compact layout, run-29:
# 339 ps of clock slew at the slow corner). A leaf whose registers span more
# than 1,000 um, or whose slowest clock pin slews more than 0.20 ns at the
# slow corner on the placement estimate, keeps the neighbours nearest to it,
# and each other run of neighbours along x, at most 150 um long, gets a leaf
# buffer of its own on the same input net. The balance below takes up the
# difference. In run-30 a leaf of 876 um with 0.245 ns on the estimate still
# reached 297 ps at the typical corner routed; the frozen layout's longest
# leaf spans 865 um, with 0.182 ns on its estimate and 130 ps routed.
set leaf_span  1000.0
set leaf_slew  0.20
set leaf_run   150.0
set split_leaves 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
    set loads [lmap iterm [leaf_loads $inst] { list $iterm {*}[pin_xy $iterm] }]
    if {![llength $loads]} continue
    set output [$inst findITerm X]
    set xs [lsort -real [lmap entry $loads { lindex $entry 1 }]]
    set ys [lsort -real [lmap entry $loads { lindex $entry 2 }]]
    set slew 0.0
    foreach entry $loads {
        set iterm [lindex $entry 0]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $leaf_span && $slew <= $leaf_slew} continue

    set runs {}
    set run {}
    foreach entry [lsort -real -index 1 $loads] {
        lassign $entry iterm x y
        if {[llength $run] && $x - $run_x > $leaf_run} {
            lappend runs $run
            set run {}
        }
        if {![llength $run]} { set run_x $x }
        lappend run $iterm
    }
    lappend runs $run

    lassign [pin_xy $output] buffer_x buffer_y
    set kept ""
    foreach run $runs {
        lassign [centre $run] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$kept eq "" || $distance < $kept_distance} {
            set kept $run
            set kept_distance $distance
        }
    }
    # The new buffers join the leaf's input net within the fanout limit of
    # eight, and else hang below the leaf buffer itself.
    set input [[$inst findITerm A] getNet]
    set fanout 0
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} { incr fanout }
    }
    if {$fanout + [llength $runs] - 1 > 8} { set input [$output getNet] }
    foreach run $runs {
        if {$run eq $kept} continue
        lassign [centre $run] x y
        move_loads $run [clock_buffer clock_leaf_split_[incr split_leaves] sg13g2_buf_8 $x $y $input]
    }
}
utl::report "Leaf buffers added for leaves across a channel: $split_leaves"

detailed_placement
utl::report "Leaf buffers moved beside their registers: $moved, with $repeaters repeaters"

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------
# The tree builder balances each tap net on its own. Branches that arrive
# early are delayed at their root, from the leaves up: the near part of each
# gated net split at a lane against its far part, then every gate, register
# tap and strip tap against the latest of them. Arrivals are the late ones
# at the slow corner. Delay cells keep about the buffers' ratio between the
# corners (2.2 against 2.0).
set ::balance_tolerance 0.05
set sram_read_margin    0.30
set crossing_allowance  0.10
set ::pad_cells {
    0.60 sg13g2_dlygate4sd3_1
    0.30 sg13g2_dlygate4sd1_1
    0.00 sg13g2_buf_2
}

set_propagated_clock [all_clocks]

proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    pin_arrival $pin
}

proc pin_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Clock pins of the registers and macros below an input pin.
proc sinks_below {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            set name [[$load getInst] getName]/[[$load getMTerm] getName]
            if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
                lappend sinks $name
            } else {
                lappend sinks {*}[sinks_below $name]
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [clock_arrival $sink]}] }
    expr {$total / [llength $sinks]}
}

# The router follows the edits between two calls.
proc retime {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    global_route -start_incremental
}

# One delay cell ahead of the pin, sized for the delay still wanted.
set ::pad_count 0
proc pad {pin_name wanted} {
    foreach {least cell} $::pad_cells {
        if {$wanted >= $least} break
    }
    set block [ord::get_db_block]
    set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad_[incr ::pad_count]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clock_pad_net_$::pad_count]
    $padded setSigType CLOCK
    $iterm disconnect
    $iterm connect $padded
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $padded
}

# Delays each pin until the mean arrival below it reaches its target.
proc pad_to {targets} {
    for {set round 0} {$round < 12} {incr round} {
        retime
        set padded 0
        dict for {pin_name target} $targets {
            set wanted [expr {$target - [mean_arrival [dict get $::balance_sinks $pin_name]]}]
            if {$wanted > $::balance_tolerance} {
                pad $pin_name $wanted
                incr padded
            }
        }
        if {!$padded} return
    }
    utl::warn FLW 40 "clock balance left early branches after 12 rounds"
}

# Arrivals come from global routes. The placement estimate rates every clock
# wire at the average clock layer, so it makes the long trunk and lane nets
# slower against the leaves than the routed layers do.
lassign $::env(CLOCK_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
global_route -start_incremental

set ::balance_sinks {}
foreach point $::clock_balance_points {
    foreach pin_name [lrange [join $point] 1 end] {
        if {![dict exists $::balance_sinks $pin_name]} { dict set ::balance_sinks $pin_name [sinks_below $pin_name] }
    }
}

retime
set targets {}
foreach point $::clock_balance_points {
    if {[lindex $point 0] ne "split"} continue
    lassign $point kind near far
    dict set targets $near [mean_arrival [dict get $::balance_sinks $far]]
}
pad_to $targets

# Latest branch
retime
set branches {}
foreach point $::clock_balance_points {
    switch [lindex $point 0] {
        group { lappend branches {*}[lindex $point 2] }
        tap   { lappend branches [lindex $point 1] }
    }
}
set ranked [lsort -real -decreasing -index 1 [lmap pin_name $branches {
    list $pin_name [mean_arrival [dict get $::balance_sinks $pin_name]]
}]]
foreach entry [lrange $ranked 0 5] {
    utl::report [format "Late branch %-50s %.3f ns" {*}$entry]
}

# Gates whose nets cross a lane may stay up to the allowance later than the
# rest, rather than delay every other branch by their whole excess.
set crossing_pins {}
foreach point $::clock_balance_points {
    if {[lindex $point 0] eq "group" && [string match *crossing* [lindex $point 1]]} {
        lappend crossing_pins {*}[lindex $point 2]
    }
}
set latest 0.0
foreach entry $ranked {
    lassign $entry pin_name mean
    if {$pin_name in $crossing_pins} { set mean [expr {$mean - $crossing_allowance}] }
    if {$mean > $latest} {
        set latest $mean
        set latest_pin $pin_name
    }
}

# A group tap takes the delay its gates share, and each gate the rest.
set targets {}
foreach point $::clock_balance_points {
    if {[lindex $point 0] ne "group"} continue
    lassign $point kind tap gate_pins
    set least ""
    foreach pin_name $gate_pins {
        set wanted [expr {$latest - [mean_arrival [dict get $::balance_sinks $pin_name]]}]
        if {$least eq "" || $wanted < $least} { set least $wanted }
    }
    dict set ::balance_sinks $tap [concat {*}[lmap pin_name $gate_pins { dict get $::balance_sinks $pin_name }]]
    if {$least > $::balance_tolerance} {
        dict set targets $tap [expr {[mean_arrival [dict get $::balance_sinks $tap]] + $least}]
    }
}
pad_to $targets

set targets {}
foreach pin_name $branches {
    dict set targets $pin_name $latest
}
pad_to $targets

# ----------------------------------------------------------------------------
# SRAM clock points
# ----------------------------------------------------------------------------
# Each SRAM is clocked no later than the earliest register that drives its
# inputs, so that skew adds nothing to the hold delay of those inputs, and at
# least the margin ahead of its first read register. The gated read registers
# of the level before stand out of that count, since they start the walk
# hop, whose setup gains from a later SRAM clock.
proc first_arrival {pins} {
    set first ""
    foreach pin $pins {
        set time [pin_arrival $pin]
        if {$time ne "" && ($first eq "" || $time < $first)} { set first $time }
    }
    return $first
}

set targets {}
foreach entry $::sram_clock_buffers {
    lassign $entry name net_name
    set role [lindex [split $name /] 0]
    set first_read($name) [first_arrival [get_pins -quiet $role/read_word*/CLK]]
    if {$first_read($name) eq ""} { utl::error FLW 23 "no clocked read register for $name" }

    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set driver [get_full_name [$pin instance]]
        if {![get_property $pin is_register_clock] || $driver eq $name} continue
        if {[string match */read_word* $driver]} continue
        lappend drivers $pin
    }
    set first_driver($name) [first_arrival $drivers]
    if {$first_driver($name) eq ""} { utl::error FLW 25 "no register drives the inputs of $name" }
    set driver_count($name) [llength $drivers]

    set bound($name) [expr {min($first_driver($name), $first_read($name) - $sram_read_margin)}]
    set pin_name clock_sram_$role/A
    dict set ::balance_sinks $pin_name [list $name/A_CLK]
    dict set targets $pin_name [expr {$bound($name) - $::balance_tolerance}]
}
pad_to $targets
retime
utl::report [format "%-18s %8s %8s %12s %10s %8s" SRAM clock drivers first_driver first_read bound]
foreach entry $::sram_clock_buffers {
    lassign $entry name net_name
    set time [clock_arrival $name/A_CLK]
    utl::report [format "%-18s %8.3f %8d %12.3f %10.3f %8.3f" $name $time $driver_count($name) \
        $first_driver($name) $first_read($name) $bound($name)]
    if {$time > $first_read($name)} { utl::error FLW 24 "$name is clocked after its first read register" }
    if {$time > $bound($name)} { utl::warn FLW 26 "$name is clocked [format %.3f [expr {$time - $bound($name)}]] ns after its bound" }
}
detailed_placement
global_route -end_incremental
utl::report [format "Clock balance: %d delay cells, latest branch %s at %.3f ns" $::pad_count $latest_pin $latest]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(REPO_DIR)/flow/sdc/deming_lpm_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
