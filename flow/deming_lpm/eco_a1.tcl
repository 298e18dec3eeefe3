# ============================================================================
# eco_a1.tcl : stepping A1 on the spare cells of A0
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] sram_diodes.tcl]

set a0_dir  $::env(A0_RESULTS)
set reports $::env(REPORTS_DIR)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $a0_dir/6_final.odb
read_sdc $a0_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(A1_GATES)

proc um {value} { expr {$value / double($::dbu)} }

proc find_iterm {name pin} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { utl::error FLW 901 "A1: no instance $name in A0" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 902 "A1: $name has no pin $pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

check_antennas -report_file $reports/6_0_a1_antennas_a0.log

# ----------------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------------
# A spare gate is free while every input sits on its group's tie-low net and
# its output is open; a spare flop while D does.
set spares {}
set tie_low  {}
set tie_high {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_(.+)$} [$inst getName] -> group index cell]} continue
    if {[[$inst getMaster] getName] ne $cell} {
        utl::error FLW 903 "A1: spare [$inst getName] is now [[$inst getMaster] getName]"
    }
    switch $cell {
        sg13g2_tielo { dict set tie_low $group [[$inst findITerm L_LO] getNet] }
        sg13g2_tiehi { dict set tie_high $group [[$inst findITerm L_HI] getNet] }
    }
    lappend spares [list $inst $group $cell]
}

proc is_free {inst low} {
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$flop && $pin ne "D"} continue
            if {[$iterm getNet] ne $low} { return 0 }
        } elseif {!$flop && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free {}
foreach spare $spares {
    lassign $spare inst group cell
    if {![regexp {^sg13g2_(and4|and3|nor2b|sdfrbpq)_1$} $cell]} continue
    if {[dict exists $tie_low $group] && [is_free $inst [dict get $tie_low $group]]} {
        dict lappend free $cell [list $inst $group [centre $inst]]
    }
}
# A0's routing may run Metal2 over the open output of a spare gate. The
# route below holds A0's wires fixed, so the router must reach such an
# output beside the covering wire, and the spare is set apart.
set bucket [expr {10 * $dbu}]
set outputs {}
dict for {cell candidates} $free {
    if {$cell eq "sg13g2_sdfrbpq_1"} continue
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach geometry [$iterm getGeometries] {
                set box [lindex $geometry 1]
                for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
                    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
                        dict lappend outputs $x,$y [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
}

set metal2  [[[ord::get_db] getTech] findLayer Metal2]
set covered {}
set shape_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator getNextPath $path]} {
        while {[$shape_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {[$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2} continue
            } elseif {[$shape getTechLayer] ne $metal2} {
                continue
            }
            set box [$shape getBox]
            for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
                for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
                    if {![dict exists $outputs $x,$y]} continue
                    foreach pin [dict get $outputs $x,$y] {
                        lassign $pin inst x1 y1 x2 y2
                        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                            dict set covered [$inst getName] 1
                        }
                    }
                }
            }
        }
    }
}
utl::report "A1: [dict size $covered] free spare gates have a covered output"
# A covered spare stays a last choice, for a gate with no other spare in
# reach. With A0's wires held fixed, the router's own count can miss a short
# between a new output and the covering wire, which sign-off's routing check
# finds.
set covered_free {}
dict for {cell candidates} $free {
    dict set covered_free $cell [lmap candidate $candidates {
        expr {[dict exists $covered [[lindex $candidate 0] getName]] ? $candidate : [continue]}
    }]
    dict set free $cell [lmap candidate $candidates {
        expr {[dict exists $covered [[lindex $candidate 0] getName]] ? [continue] : $candidate}
    }]
}
foreach cell [lsort [dict keys $free]] {
    utl::report [format "A1: %3d free %s" [llength [dict get $free $cell]] $cell]
}

# ----------------------------------------------------------------------------
# Logic points of the new gates
# ----------------------------------------------------------------------------
# A gate's logic point is the median of its connections: the nearest pin of
# each A0 signal it joins and the points of its new neighbours, starting
# from the signals' drivers. A tapped signal offers every net behind its
# repair buffers and delay cells, since a tap on any of them is the same
# logic.
proc signal_nets {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    set branch [$output getNet]
                    if {[$output isOutputSignal] && $branch ne "NULL" && [lsearch -exact $found $branch] < 0} {
                        lappend found $branch
                        lappend next $branch
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

# The net that a repair buffer tree starts from. A tap found on one branch
# may join any other, so the search for the nearest pin starts there.
proc signal_root {net} {
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc net_points {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] { lappend points [list {*}[centre [$iterm getInst]] $net] }
    }
    return $points
}

proc iterm_points {iterms} {
    lmap iterm $iterms { list {*}[centre [$iterm getInst]] [$iterm getNet] }
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

proc median_point {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    list [median $xs] [median $ys]
}

proc nearest {points point} {
    set best {}
    set best_distance 1e18
    foreach candidate $points {
        set gap [distance $candidate $point]
        if {$gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    return $best
}

# A spare is within reach when it lies within 100 um of the pins' outline of
# each A0 signal that it joins, the distance by which the spare groups cover
# the core. A split net counts whole, driver and loads. A gate on new nets
# alone must lie within reach of one of its neighbours among the new gates.
set reach [expr {100.0 * $dbu}]

proc outline_gap {points point} {
    lassign $point x y
    set xs [lmap candidate $points { lindex $candidate 0 }]
    set ys [lmap candidate $points { lindex $candidate 1 }]
    set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
    set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
    expr {hypot($dx, $dy)}
}

proc gap {points point} {
    set best 1e18
    foreach candidate $points {
        set best [expr {min($best, hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1]))}]
    }
    return $best
}

proc signal_gap {index location} {
    set worst 0
    foreach key [dict get $::gate_keys $index] {
        if {[dict exists $::signal $key]} { set worst [expr {max($worst, [outline_gap [dict get $::signal $key] $location])}] }
    }
    return $worst
}

proc reach_gap {index placed} {
    set location [dict get $placed $index]
    set neighbours {}
    foreach key [dict get $::gate_keys $index] {
        if {[dict exists $::fixed $key]} { return [signal_gap $index $location] }
        foreach other [dict get $::members $key] {
            if {$other != $index} { lappend neighbours [dict get $placed $other] }
        }
    }
    gap $neighbours $location
}

set fixed {}
set signal {}
set start {}
set takeovers {}
foreach entry $a1_nets {
    lassign $entry key kind name pin loads map_key
    switch $kind {
        tap {
            set net [signal_root [[find_iterm $name $pin] getNet]]
            set driver [driver_pin $net]
            dict set fixed $key [net_points [signal_nets $net]]
            dict set signal $key [dict get $fixed $key]
            dict set start $key [expr {$driver ne "NULL" ? [centre [$driver getInst]] : [median_point [dict get $fixed $key]]}]
        }
        takeover {
            set reference [find_iterm $name $pin]
            set moved [expr {$loads eq "all" ? [list $reference] : [lmap load $loads { find_iterm {*}$load }]}]
            set staying {}
            foreach iterm [[$reference getNet] getITerms] {
                if {[lsearch -exact $moved $iterm] < 0} { lappend staying $iterm }
            }
            if {$loads eq "all"} { lassign [list $staying $moved] moved staying }
            dict set fixed $key [iterm_points $moved]
            dict set fixed $map_key [iterm_points $staying]
            dict set signal $key [iterm_points [concat $moved $staying]]
            dict set signal $map_key [dict get $signal $key]
            dict set start $key [median_point [dict get $fixed $key]]
            dict set start $map_key [median_point [dict get $fixed $map_key]]
            dict set takeovers $key 1
        }
    }
}

set gate_count [llength $a1_gates]

# A gate whose inputs all sit on one net is a repeater. Repeaters take no part
# in the logic points and are placed last, spread along the path of their
# chain, since their purpose is to span a distance.
set repeaters {}
for {set index 0} {$index < $gate_count} {incr index} {
    lassign [lindex $a1_gates $index] change instance name master pins
    set inputs [lmap {pin key} $pins { expr {$pin in {X Y Q} ? [continue] : $key} }]
    if {$master ne "sg13g2_sdfrbpq_1" && [llength $inputs] > 1 && "HIGH" ni $inputs &&
        [llength [lsort -unique $inputs]] == 1} {
        dict set repeaters $index [list [lindex $inputs 0] [lindex [lmap {pin key} $pins { expr {$pin in {X Y} ? $key : [continue]} }] 0]]
    }
}

set users {}
set members {}
for {set index 0} {$index < $gate_count} {incr index} {
    set keys {}
    foreach {pin key} [lindex $a1_gates $index 4] {
        if {$key ne "HIGH" && [lsearch -exact $keys $key] < 0} { lappend keys $key }
    }
    dict set gate_keys $index $keys
    if {[dict exists $repeaters $index]} continue
    foreach key $keys {
        dict lappend members $key $index
        if {![dict exists $fixed $key]} { dict lappend users $key $index }
    }
    dict set estimate $index {}
}

proc connection_points {index placed} {
    set points {}
    set own [dict get $::estimate $index]
    foreach key [dict get $::gate_keys $index] {
        if {[dict exists $::fixed $key]} {
            set pins [dict get $::fixed $key]
            lappend points [expr {[llength $own] ? [lrange [nearest $pins $own] 0 1] : [dict get $::start $key]}]
            continue
        }
        foreach other [dict get $::users $key] {
            if {$other == $index} continue
            if {[dict exists $placed $other]} {
                lappend points [dict get $placed $other]
            } elseif {[llength [dict get $::estimate $other]]} {
                lappend points [dict get $::estimate $other]
            }
        }
    }
    return $points
}

for {set round 0} {$round < 20} {incr round} {
    for {set index 0} {$index < $gate_count} {incr index} {
        if {[dict exists $repeaters $index]} continue
        set points [connection_points $index {}]
        if {[llength $points]} { dict set estimate $index [median_point $points] }
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# Gates that take over a walk net choose first, since they sit on the walk
# path, then the flop and the gates with a tied-high input, which only the
# groups with a tiehi can hold. Each takes the free spare of its type
# nearest to its logic point, found again from the neighbours chosen so far.
set order {}
for {set index 0} {$index < $gate_count} {incr index} {
    if {[dict exists $repeaters $index]} continue
    lassign [lindex $a1_gates $index] change instance name master pins
    set rank 2
    if {[lsearch -exact $pins HIGH] >= 0 || $master eq "sg13g2_sdfrbpq_1"} { set rank 1 }
    foreach {pin key} $pins {
        if {$pin in {X Y} && [dict exists $takeovers $key]} { set rank 0 }
    }
    lappend order [list $rank $index]
}

# The nearest free spare of a type to a point, an uncovered one first, that
# passes the filter command when one is given
proc nearest_spare {master point {filter {}}} {
    set best {}
    set best_distance 1e18
    foreach pool [list $::free $::covered_free] {
        foreach candidate [dict get $pool $master] {
            if {[dict exists $::used [[lindex $candidate 0] getName]]} continue
            if {[llength $filter] && ![{*}$filter $candidate]} continue
            set cost [distance [lindex $candidate 2] $point]
            if {$cost < $best_distance} {
                set best $candidate
                set best_distance $cost
            }
        }
        if {[llength $best]} break
    }
    list $best $best_distance
}

proc in_reach {index needs_high candidate} {
    lassign $candidate inst group location
    expr {(!$needs_high || [dict exists $::tie_high $group]) && [signal_gap $index $location] <= $::reach}
}

proc take_spare {index candidate} {
    dict set ::used [[lindex $candidate 0] getName] 1
    dict set ::placed $index [lindex $candidate 2]
    dict set ::choice $index $candidate
}

set used {}
set placed {}
foreach item [lsort -integer -index 0 $order] {
    set index [lindex $item 1]
    lassign [lindex $a1_gates $index] change instance name master pins
    set needs_high [expr {[lsearch -exact $pins HIGH] >= 0}]
    set point [median_point [connection_points $index $placed]]
    lassign [nearest_spare $master $point [list in_reach $index $needs_high]] best best_distance
    if {![llength $best]} { utl::error FLW 904 "A1: no free $master within reach of $instance/$name" }
    if {[dict exists $covered [[lindex $best 0] getName]]} {
        utl::warn FLW 910 "A1: $instance/$name takes [[lindex $best 0] getName], whose output is covered by a Metal2 wire"
    }
    take_spare $index [list {*}$best $best_distance]
}

# ----------------------------------------------------------------------------
# Wire length refinement
# ----------------------------------------------------------------------------
# The greedy choice can leave a gate between two clusters of its logic. Each
# gate in turn moves to the uncovered free spare that most shortens its nets,
# until no move helps. A net counts its half perimeter, and a tap the
# distance to the nearest pin of the tapped signal.
proc half_perimeter {points} {
    if {[llength $points] < 2} { return 0 }
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc key_cost {key placed} {
    set points [lmap index [dict get $::members $key] { dict get $placed $index }]
    if {![dict exists $::fixed $key]} { return [half_perimeter $points] }
    if {![dict exists $::tap_keys $key]} {
        return [half_perimeter [concat [lmap pin [dict get $::fixed $key] { lrange $pin 0 1 }] $points]]
    }
    set cost 0
    foreach point $points { set cost [expr {$cost + $::tap_weight * [distance [nearest [dict get $::tap_keys $key] $point] $point]}] }
    return $cost
}

proc gate_cost {index placed} {
    set cost 0
    foreach key [dict get $::gate_keys $index] { set cost [expr {$cost + [key_cost $key $placed]}] }
    return $cost
}

# A tap reaches the nearest pin of a branch with room under the Liberty
# fanout limit of 8, as the netlist edit below wires it. Its wire loads an
# A0 net whose timing was closed without it, often on a walk or command
# path, so it counts three times the wire between new gates.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}

set tap_weight 3
set tap_keys {}
foreach entry $a1_nets {
    lassign $entry key kind
    if {$kind ne "tap"} continue
    set room [lmap pin [dict get $fixed $key] { expr {[loads [lindex $pin 2]] < 8 ? $pin : [continue]} }]
    dict set tap_keys $key [expr {[llength $room] ? $room : [dict get $fixed $key]}]
}
# A move must leave the gate and every gate that shares a net with it in
# reach.
set neighbours {}
for {set index 0} {$index < $gate_count} {incr index} {
    if {[dict exists $repeaters $index]} continue
    set group [list $index]
    foreach key [dict get $gate_keys $index] {
        lappend group {*}[dict get $members $key]
    }
    dict set neighbours $index [lsort -integer -unique $group]
}
# A gate may move to a spare of its type that keeps it in reach of its
# signals and each checked gate in reach of its neighbours. The cheapest such
# spare below the limit wins, its cost a command given the trial placement
# and the spare's location, from the first pool that has one. Each later
# spare must beat the best so far by the margin.
proc best_spare {mover checked cost_command limit pools {margin 0}} {
    lassign [lindex $::a1_gates $mover] change instance name master pins
    set needs_high [expr {[lsearch -exact $pins HIGH] >= 0}]
    set best {}
    set best_cost 1e18
    foreach pool $pools {
        foreach candidate [dict get $pool $master] {
            lassign $candidate other other_group other_location
            if {[dict exists $::used [$other getName]]} continue
            if {$needs_high && ![dict exists $::tie_high $other_group]} continue
            if {[signal_gap $mover $other_location] > $::reach} continue
            set trial [dict replace $::placed $mover $other_location]
            set cost [{*}$cost_command $trial $other_location]
            if {$cost >= $limit} continue
            set keeps_reach 1
            foreach gate $checked {
                if {[reach_gap $gate $trial] > $::reach} { set keeps_reach 0; break }
            }
            if {!$keeps_reach} continue
            set limit [expr {$cost - $margin}]
            set best_cost $cost
            set best $candidate
        }
        if {[llength $best]} break
    }
    return [list $best_cost $best]
}

proc move_gate {index candidate} {
    dict unset ::used [[lindex [dict get $::choice $index] 0] getName]
    take_spare $index $candidate
}

proc refined_cost {index location trial spot} {
    expr {[distance $spot $location] > $::search_radius ? 1e18 : [gate_cost $index $trial]}
}

set search_radius [expr {300 * $dbu}]
for {set sweep 0} {$sweep < 10} {incr sweep} {
    set moves 0
    for {set index 0} {$index < $gate_count} {incr index} {
        if {[dict exists $repeaters $index]} continue
        set location [lindex [dict get $choice $index] 2]
        set best [lindex [best_spare $index [dict get $neighbours $index] [list refined_cost $index $location] \
            [expr {[gate_cost $index $placed] - $dbu}] [list $free] $dbu] 1]
        if {[llength $best]} {
            move_gate $index $best
            incr moves
        }
    }
    utl::report "A1: refinement sweep $sweep, $moves moves"
    if {!$moves} break
}

# A gate on new nets alone is placed before its neighbours are, so the
# greedy choice can leave it out of their reach. Such a gate moves to the
# spare that brings it and its neighbours in reach at the least wire cost.
# A gate with no such spare, such as a flop where flops are sparse, draws
# one of its neighbours to it instead.
proc wire_cost {index trial spot} { gate_cost $index $trial }

proc reach_move {mover index} {
    best_spare $mover [lsort -integer -unique [concat [list $index] [dict get $::neighbours $mover]]] \
        [list wire_cost $mover] 1e18 [list $::free $::covered_free]
}

for {set index 0} {$index < $gate_count} {incr index} {
    if {[dict exists $repeaters $index] || [reach_gap $index $placed] <= $reach} continue
    set move [list $index {*}[reach_move $index $index]]
    if {![llength [lindex $move 2]]} {
        set move {}
        foreach neighbour [dict get $neighbours $index] {
            if {$neighbour == $index} continue
            set trial [list $neighbour {*}[reach_move $neighbour $index]]
            if {[llength [lindex $trial 2]] && (![llength $move] || [lindex $trial 1] < [lindex $move 1])} { set move $trial }
        }
    }
    if {![llength $move]} continue
    lassign $move mover cost best
    lassign [lindex $a1_gates $mover] change instance name master pins
    move_gate $mover $best
    utl::report "A1: $instance/$name moves to [[lindex $best 0] getName] to keep [lindex $a1_gates $index 2] in reach"
}

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------
# A chain runs from the gate that drives its first input to the gates on its
# last output. Its path is the shortest route around the macros on a 10 um
# grid, and the repeaters take the free spares nearest to the points that
# split that path into equal parts.
set grid [expr {10 * $dbu}]
set die [$block getDieArea]
set columns [expr {[$die dx] / $grid}]
set grid_rows [expr {[$die dy] / $grid}]
array set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - [$die xMin]) / $grid}]} {$column <= ([$box xMax] - [$die xMin]) / $grid} {incr column} {
        for {set row [expr {([$box yMin] - [$die yMin]) / $grid}]} {$row <= ([$box yMax] - [$die yMin]) / $grid} {incr row} {
            set x [expr {[$die xMin] + $column * $grid + $grid / 2}]
            set y [expr {[$die yMin] + $row * $grid + $grid / 2}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set blocked($column,$row) 1 }
        }
    }
}

proc grid_cell {point} {
    list [expr {([lindex $point 0] - [$::die xMin]) / $::grid}] [expr {([lindex $point 1] - [$::die yMin]) / $::grid}]
}

proc grid_path {from to} {
    lassign [grid_cell $from] column row
    set goal [join [grid_cell $to] ,]
    array set parent [list $column,$row start]
    set queue [list [list $column $row]]
    set head 0
    while {$head < [llength $queue] && ![info exists parent($goal)]} {
        lassign [lindex $queue $head] column row
        incr head
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set next_column [expr {$column + $dx}]
            set next_row [expr {$row + $dy}]
            if {$next_column < 0 || $next_row < 0 || $next_column >= $::columns || $next_row >= $::grid_rows} continue
            if {[info exists parent($next_column,$next_row)] || [info exists ::blocked($next_column,$next_row)]} continue
            set parent($next_column,$next_row) $column,$row
            lappend queue [list $next_column $next_row]
        }
    }
    if {![info exists parent($goal)]} { utl::error FLW 913 "A1: no path around the macros for a repeater chain" }
    set path {}
    for {set cell $goal} {$cell ne "start"} {set cell $parent($cell)} {
        lassign [split $cell ,] column row
        set path [linsert $path 0 [list [expr {[$::die xMin] + $column * $::grid + $::grid / 2}] \
            [expr {[$::die yMin] + $row * $::grid + $::grid / 2}]]]
    }
    return $path
}

proc key_driver {key} {
    for {set index 0} {$index < $::gate_count} {incr index} {
        foreach {pin pin_key} [lindex $::a1_gates $index 4] {
            if {$pin in {X Y Q} && $pin_key eq $key} { return $index }
        }
    }
    return {}
}

set repeater_gap {}
dict for {first ends} $repeaters {
    lassign $ends input output
    set driver [key_driver $input]
    if {[llength $driver] && [dict exists $repeaters $driver]} continue
    set chain [list $first]
    set last $output
    while {1} {
        set next [lmap {index ends} $repeaters { expr {[lindex $ends 0] eq $last ? $index : [continue]} }]
        if {![llength $next]} break
        lappend chain [lindex $next 0]
        set last [lindex [dict get $repeaters [lindex $next 0]] 1]
    }
    set from [expr {[llength $driver] ? [dict get $placed $driver] : [dict get $start $input]}]
    set to [median_point [lmap index [dict get $members $last] { dict get $placed $index }]]
    set path [grid_path $from $to]
    set steps [expr {[llength $path] - 1}]
    set count [llength $chain]
    set position 0
    foreach index $chain {
        incr position
        lassign [lindex $a1_gates $index] change instance name master pins
        set point [lindex $path [expr {round($position * $steps / double($count + 1))}]]
        lassign [nearest_spare $master $point] best best_distance
        if {![llength $best]} { utl::error FLW 904 "A1: no free $master for repeater $instance/$name" }
        take_spare $index [list {*}$best $best_distance]
        dict set repeater_gap $index $best_distance
    }
    utl::report [format "A1: %d repeaters on a path of %.0f um from %s" $count [um [expr {$steps * $grid}]] \
        [join [lmap index $chain { lindex $a1_gates $index 2 }] {, }]]
}

# ----------------------------------------------------------------------------
# Spare report and limits
# ----------------------------------------------------------------------------
# A repeater's distance is from its point on the path. A repeater only
# splits a wire, so its spare may stand up to 150 um from that point, which
# lengthens its two segments by as much at most. On run-36's A0 the free
# and3 nearest to the middle point of the reset chain's 1,940 um path, in
# the east lane, stood 121.8 um from it.
set repeater_reach [expr {150.0 * $dbu}]
set handle [open $reports/6_0_a1_spares.rpt w]
puts $handle [format "%-6s  %-28s  %-16s  %-32s  %8s  %s" change gate master spare reach location]
set far {}
for {set index 0} {$index < $gate_count} {incr index} {
    lassign [lindex $a1_gates $index] change instance name master pins
    lassign [dict get $choice $index] inst group location
    set reach_gap [expr {[dict exists $repeater_gap $index] ? [dict get $repeater_gap $index] : [reach_gap $index $placed]}]
    set limit [expr {[dict exists $repeater_gap $index] ? $repeater_reach : $reach}]
    if {$reach_gap > $limit} { lappend far "$instance/$name ([$inst getName], [format %.1f [um $reach_gap]] um)" }
    puts $handle [format "%-6s  %-28s  %-16s  %-32s  %5.1f um  (%.2f %.2f)" $change $instance/$name $master \
        [$inst getName] [um $reach_gap] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}

close $handle
if {[llength $far]} { utl::error FLW 906 "A1: spares out of reach: [join $far {, }]" }

# Each change may take 30 spare cells, its flop included. The count is taken
# again after the antenna repair, which may add repeaters.
proc count_spares {write} {
    set used_count {}
    dict for {index entry} $::choice {
        set change [lindex $::a1_gates $index 0]
        dict incr used_count "$change [expr {[[[lindex $entry 0] getMaster] isSequential] ? {flop} : {gate}}]"
    }
    set over {}
    set handle [expr {$write ? [open $::reports/6_0_a1_spares.rpt a] : {}}]
    foreach change [lsort -unique [lmap gate $::a1_gates { lindex $gate 0 }]] {
        set gates [expr {[dict exists $used_count "$change gate"] ? [dict get $used_count "$change gate"] : 0}]
        set flops [expr {[dict exists $used_count "$change flop"] ? [dict get $used_count "$change flop"] : 0}]
        set line "change $change: $gates gates and $flops flop, [expr {$gates + $flops}] of 30 spare cells"
        utl::report "A1: $line"
        if {$write} { puts $handle $line }
        if {$gates + $flops > 30} { lappend over $change }
    }
    if {$write} { close $handle }
    if {[llength $over]} { utl::error FLW 907 "A1: change [join $over { and }] takes more than 30 spare cells" }
}
count_spares 0

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
# Scan and clock pins of the chosen flops, which the edit must leave alone
set flop_pins {}
for {set index 0} {$index < $gate_count} {incr index} {
    set inst [lindex [dict get $choice $index] 0]
    if {![[$inst getMaster] isSequential]} continue
    foreach pin {CLK SCD SCE RESET_B Q} { dict set flop_pins [$inst getName] $pin [[$inst findITerm $pin] getNet] }
}

global_route -start_incremental

set nets {}
set touched {}
set held_nets {}

proc free_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    return $net
}

# A tap takes the branch of its signal nearest to the spare that still has
# room.
proc tap_net {key location} {
    foreach point [lsort -real -index 0 [lmap point [dict get $::fixed $key] { list [distance $point $location] {*}$point }]] {
        set net [lindex $point 3]
        if {[loads $net] < 8} { return $net }
    }
    utl::error FLW 910 "A1: every branch of $key has 8 loads"
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        free_net $old
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect [free_net $net]
    lappend ::touched $net
}

# Taken-over nets: every load follows the new gate, or the listed ones do.
foreach entry $a1_nets {
    lassign $entry key kind name pin loads map_key
    if {$kind ne "takeover"} continue
    set reference [find_iterm $name $pin]
    set net [$reference getNet]
    if {$loads eq "all"} {
        connect $reference [odb::dbNet_create $block $map_key]
        dict set nets $key $net
        dict set nets $map_key [$reference getNet]
    } else {
        set new_net [odb::dbNet_create $block $key]
        foreach load $loads { connect [find_iterm {*}$load] $new_net }
        dict set nets $key $new_net
        dict set nets $map_key $net
    }
}

# Gate outputs first, so that every new net exists before its loads.
foreach pass {outputs inputs} {
    for {set index 0} {$index < $gate_count} {incr index} {
        lassign [lindex $a1_gates $index] change instance name master pins
        lassign [dict get $choice $index] inst group location gap
        $inst setDoNotTouch 0
        foreach {pin key} $pins {
            set iterm [$inst findITerm $pin]
            set output [$iterm isOutputSignal]
            if {($pass eq "outputs") != $output} continue
            if {$key eq "HIGH"} {
                connect $iterm [dict get $tie_high $group]
            } elseif {!$output && [dict exists $fixed $key] && ![dict exists $nets $key]} {
                connect $iterm [tap_net $key $location]
            } elseif {$output && ![dict exists $nets $key]} {
                if {[$iterm getNet] ne "NULL"} {
                    # The spare flop's Q keeps its chain link and gains the new loads.
                    dict set nets $key [$iterm getNet]
                    lappend touched [$iterm getNet]
                } else {
                    connect $iterm [odb::dbNet_create $block $key]
                    dict set nets $key [$iterm getNet]
                }
            } elseif {[dict exists $nets $key]} {
                if {[$iterm getNet] ne [dict get $nets $key]} { connect $iterm [dict get $nets $key] }
            } else {
                utl::error FLW 905 "A1: $instance/$name pin $pin has no net $key"
            }
        }
        if {$pass eq "inputs" && ![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
}
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

dict for {name pins} $flop_pins {
    dict for {pin net} $pins {
        if {[[[$block findInst $name] findITerm $pin] getNet] ne $net} { utl::error FLW 908 "A1: $name/$pin left its net" }
    }
}

# A diode stays at its SRAM pin and follows that pin onto a new net.
lappend touched {*}[sram_diodes_follow]

# Rerouted nets: each net whose pins changed loses its wires.
set touched [lsort -unique $touched]
set destroyed 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::report "A1: [llength $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route on the signal layers
# ----------------------------------------------------------------------------
# The router keeps to the layers of set_routing_layers (FASTROUTE_TCL), with
# Metal1 for pin access only. Its search and repair rips up the neighbours of
# a violation unless their wiring is fixed, so every net that keeps its A0
# wires is marked FIXED for the route and ROUTED again after it. The wire
# type sits in each path of the encoded wire, so the wire is written anew.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set ::wire_opcode([set ::odb::dbWireDecoder_$name]) $name
}
set ::wire_decoder [odb::new_dbWireDecoder]
set ::wire_encoder [odb::new_dbWireEncoder]

proc wire_rule {} {
    if {[$::wire_decoder peek] != $::odb::dbWireDecoder_RULE} { return {} }
    $::wire_decoder next
    return [list [$::wire_decoder getRule]]
}

# The decoder gives a patch rectangle's offsets only through references, so
# they are read from the wire's own data after the RECT opcode.
proc wire_rect {wire index} {
    set offsets {}
    for {set item 0} {$item < 4} {incr item} {
        set opcode [expr {[$wire getOpcode [expr {$index + $item}]] & 31}]
        if {$opcode != ($item ? 11 : 14)} { utl::error FLW 912 "A1: patch rectangle of [[$wire getNet] getName] not read" }
        lappend offsets [$wire getData [expr {$index + $item}]]
    }
    return $offsets
}

proc set_wire_type {net type} {
    set wire [$net getWire]
    set decoder $::wire_decoder
    set ops {}
    $decoder begin $wire
    while {1} {
        set op $::wire_opcode([$decoder next])
        switch $op {
            END_DECODE { break }
            PATH       { lappend ops [list PATH [$decoder getLayer] {*}[wire_rule]] }
            JUNCTION   { lappend ops [list JUNCTION [$decoder getJunctionValue] {*}[wire_rule]] }
            POINT      { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
            POINT_EXT  { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            VIA        { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
            TECH_VIA   { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
            RECT       { lappend ops [list RECT {*}[wire_rect $wire [$decoder getJunctionId]]] }
            ITERM      { lappend ops [list ITERM [$decoder getITerm]] }
            BTERM      { lappend ops [list BTERM [$decoder getBTerm]] }
            default    { utl::error FLW 911 "A1: wire of [$net getName] holds $op, which is not copied" }
        }
    }
    set encoder $::wire_encoder
    set junction {}
    $encoder begin $wire
    foreach item $ops {
        set args [lassign $item op]
        switch $op {
            PATH      { $encoder newPath [lindex $args 0] $type {*}[lrange $args 1 end] }
            JUNCTION  { $encoder newPath [dict get $junction [lindex $args 0]] $type {*}[lrange $args 1 end] }
            POINT     { dict set junction [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
            POINT_EXT { dict set junction [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
            VIA       { dict set junction [lindex $args 0] [$encoder addVia [lindex $args 1]] }
            TECH_VIA  { dict set junction [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
            RECT      { $encoder addRect {*}$args }
            ITERM     { $encoder addITerm {*}$args }
            BTERM     { $encoder addBTerm {*}$args }
        }
    }
    $encoder end
}

set frozen {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set_wire_type $net FIXED
    lappend frozen $net
}
utl::report "A1: [llength $frozen] nets held as fixed wiring"

proc route {report} {
    detailed_route -output_drc $report -droute_end_iter $::env(A1_ROUTE_ITERATIONS) -verbose 1
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

set drc_count [route $reports/6_0_a1_drc.rpt]
utl::report "A1: $drc_count routing violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A rerouted net that now breaks the rule takes a free spare diode beside
# each failing gate that has none within 20 um, and is routed again. Where
# no diode is in reach, a failing gate of the change gets a repeater beside
# it. Failing that, the net is shortened: its driver, when it is a gate of
# the change, moves to the uncovered free spare of its type nearest to the
# failing gate that keeps it and its neighbours in reach, and the spare it
# leaves goes back to its ties. A covered spare is not taken here: on one
# (run-24) the router left the group's tie nets open and the new output too
# close to the covering wire.
proc target_distance {target trial spot} { distance $spot $target }

proc is_uncovered {candidate} { expr {![dict exists $::covered [[lindex $candidate 0] getName]]} }

# Index of the gate that took a spare instance, or none
proc choice_index {inst} {
    dict for {index entry} $::choice {
        if {[lindex $entry 0] eq $inst} { return $index }
    }
    return {}
}

# A failing gate of the change is taken off the long wire by a repeater
# beside it: the nearest uncovered free and3 or and4 with its inputs joined,
# within 50 um. The wire then ends on three or four gate inputs, and the gate
# keeps a wire short enough to stay near a quarter of the ratio.
set repeater_guard [expr {50 * $dbu}]

proc insert_repeater {net gate_name} {
    set gate [$::block findInst $gate_name]
    set gate_index [choice_index $gate]
    if {![llength $gate_index]} { return {} }
    set target [centre $gate]
    set best {}
    set best_distance 1e18
    foreach master {sg13g2_and3_1 sg13g2_and4_1} {
        lassign [nearest_spare $master $target is_uncovered] candidate distance
        if {[llength $candidate] && $distance < $best_distance} {
            lassign [list $candidate $distance] best best_distance
        }
    }
    if {![llength $best] || $best_distance > $::repeater_guard} { return {} }

    lassign [lindex $::a1_gates $gate_index] change instance
    lassign $best inst group location
    set master [[$inst getMaster] getName]
    set start [llength $::touched]
    set key [$net getName]
    set repeated [odb::dbNet_create $::block ${key}_repeated]
    $inst setDoNotTouch 0
    $gate setDoNotTouch 0
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        connect $iterm $net
        lappend pins [[$iterm getMTerm] getName] $key
    }
    connect [$inst findITerm X] $repeated
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} { connect $iterm $repeated }
    }
    $inst setDoNotTouch 1
    $gate setDoNotTouch 1

    set name [lindex [split ${key}_repeated /] end]
    lappend ::a1_gates [list $change $instance $name $master [list {*}$pins X ${key}_repeated]]
    take_spare $::gate_count [list {*}$best $best_distance]
    incr ::gate_count
    set report [format "%-6s  %-28s  %-16s  %-32s  %5.1f um  (%.2f %.2f), repeater for the antenna rule at %s" \
        $change $instance/$name $master [$inst getName] [um $best_distance] \
        [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] $gate_name]
    set handle [open $::reports/6_0_a1_spares.rpt a]
    puts $handle $report
    close $handle
    utl::report "A1: $report"
    return [lsort -unique [lrange $::touched $start end]]
}

proc move_driver {net gate_name} {
    set target [centre [$::block findInst $gate_name]]
    set driver [driver_pin $net]
    if {$driver eq "NULL"} { return {} }
    set index [choice_index [$driver getInst]]
    if {![llength $index] || [dict exists $::repeaters $index] || ![dict exists $::neighbours $index]} { return {} }
    lassign [lindex $::a1_gates $index] change instance name master pins
    lassign [dict get $::choice $index] old old_group old_location
    if {[[$old getMaster] isSequential]} { return {} }
    set best [lindex [best_spare $index [dict get $::neighbours $index] [list target_distance $target] \
        [distance $old_location $target] [list $::free]] 1]
    if {![llength $best]} { return {} }

    lassign $best new new_group new_location
    set start [llength $::touched]
    $old setDoNotTouch 0
    $new setDoNotTouch 0
    foreach iterm [$old getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        set new_iterm [$new findITerm [[$iterm getMTerm] getName]]
        if {$pin_net eq [dict get $::tie_high $old_group]} {
            connect $new_iterm [dict get $::tie_high $new_group]
        } else {
            connect $new_iterm $pin_net
        }
        if {[$iterm isOutputSignal]} {
            lappend ::touched $pin_net
            $iterm disconnect
        } else {
            connect $iterm [dict get $::tie_low $old_group]
        }
    }
    $old setDoNotTouch 1
    $new setDoNotTouch 1
    move_gate $index $best
    set report [format "%-6s  %-28s  moves from %s to %s, %.1f um from %s, for the antenna rule" \
        $change $instance/$name [$old getName] [$new getName] [um [distance $new_location $target]] $gate_name]
    set handle [open $::reports/6_0_a1_spares.rpt a]
    puts $handle $report
    close $handle
    utl::report "A1: $report"
    return [lsort -unique [lrange $::touched $start end]]
}

proc antenna_nets {report} {
    set found {}
    set handle [open $report]
    set net_name ""
    set inst_name ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin]} continue
        if {[string match *VIOLATED* $line] && $net_name ne ""} {
            if {![dict exists $found $net_name] || [lsearch -exact [dict get $found $net_name] $inst_name] < 0} {
                dict lappend found $net_name $inst_name
            }
        }
    }
    close $handle
    return $found
}

set a0_antenna_nets [antenna_nets $reports/6_0_a1_antennas_a0.log]
set diodes {}
foreach spare $spares {
    lassign $spare inst group cell
    if {$cell eq "sg13g2_antennanp" && [[$inst findITerm A] getNet] eq "NULL"} { lappend diodes $inst }
}
set diode_guard [expr {20 * $dbu}]
set unrepaired {}
check_antennas -report_file $reports/6_0_a1_antennas.log
for {set round 1} {$round <= 3} {incr round} {
    set repaired {}
    global_route -start_incremental
    dict for {net_name gates} [antenna_nets $reports/6_0_a1_antennas.log] {
        if {[dict exists $a0_antenna_nets $net_name]} continue
        set net [$block findNet $net_name]
        foreach inst_name $gates {
            set gate [centre [$block findInst $inst_name]]
            set guarded 0
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" &&
                    [distance [centre [$iterm getInst]] $gate] <= $diode_guard} { set guarded 1 }
            }
            if {$guarded} continue
            set diode [lindex [lsort -real -index 1 [lmap inst $diodes { list $inst [gap [list [centre $inst]] $gate] }]] 0]
            if {![llength $diode] || [lindex $diode 1] > $reach} {
                set moved [insert_repeater $net $inst_name]
                if {![llength $moved]} { set moved [move_driver $net $inst_name] }
                if {![llength $moved]} {
                    dict set unrepaired "$net_name at $inst_name" 1
                    continue
                }
                foreach moved_net $moved { dict set repaired [$moved_net getName] $moved_net }
                break
            }
            set diode [lindex $diode 0]
            set diodes [lsearch -all -inline -not -exact $diodes $diode]
            $diode setDoNotTouch 0
            [$diode findITerm A] connect $net
            $diode setDoNotTouch 1
            dict set repaired $net_name $net
            utl::report "A1: spare diode [$diode getName] on $net_name, [format %.1f [um [distance [centre $diode] $gate]]] um from $inst_name"
        }
    }
    dict for {net_name net} $repaired {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $net
    }
    global_route -end_incremental
    if {![dict size $repaired]} break

    set drc_count [route $reports/6_0_a1_drc.rpt]
    utl::report "A1: antenna round $round, $drc_count routing violations"
    check_antennas -report_file $reports/6_0_a1_antennas.log
}

# A new violation without a spare diode in reach is left for sign-off's
# antenna check, which then fails on it.
set a1_antennas [antenna_nets $reports/6_0_a1_antennas.log]
set new_antennas [lmap net_name [dict keys $a1_antennas] { expr {[dict exists $a0_antenna_nets $net_name] ? [continue] : $net_name} }]
utl::report "A1: antenna violations on [dict size $a1_antennas] nets, [llength $new_antennas] of them new (A0 [dict size $a0_antenna_nets])"
if {[llength $new_antennas]} {
    utl::warn FLW 909 "A1: new antenna violations on [join $new_antennas {, }]; no free spare diode within reach of [join [dict keys $unrepaired] {, }]"
}

foreach net $frozen {
    if {[$net getWire] ne "NULL"} { set_wire_type $net ROUTED }
}

count_spares 1

set touched [lsort -unique $touched]
set handle [open $reports/6_0_a1_touched_nets.txt w]
foreach net $touched { puts $handle [$net getName] }
close $handle

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Register names of the spare flops, for the proof against the A1 synthesis
set handle [open $::env(RESULTS_DIR)/6_0_a1_registers.txt w]
for {set index 0} {$index < $gate_count} {incr index} {
    lassign [lindex $a1_gates $index] change instance name master pins
    if {$master eq "sg13g2_sdfrbpq_1"} {
        puts $handle "[[lindex [dict get $choice $index] 0] getName] [dict get $pins Q]"
    }
}
close $handle
file copy -force $a0_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $a0_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# ----------------------------------------------------------------------------
# Connection report
# ----------------------------------------------------------------------------
set handle [open $reports/6_0_a1_connections.rpt w]
for {set index 0} {$index < $gate_count} {incr index} {
    lassign [lindex $a1_gates $index] change instance name master pins
    set inst [lindex [dict get $choice $index] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts $handle [format "%-28s  %-32s  %-7s  %s" $instance/$name [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
}
close $handle
