# ============================================================================
# eco_clock.tcl : clock leaves over the slew target, split on extraction
# ============================================================================
# A leaf with a register clock pin over 0.15 ns at the slow corner on the
# extraction is split along x into runs of neighbours at most 150 um long,
# as post_cts.tcl splits a leaf across a channel. The run nearest the leaf
# buffer stays, and each other run takes a leaf buffer of its own at its
# centre. In run-36 the tree builder gave two far runs of registers one leaf
# of 600 to 860 um in three places, under the tree's span bound of 1,000 um,
# and the worst of them reached 238 ps at the typical corner routed.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_run [expr {150 * $dbu}]
set leaf_slew 0.15

# Leaves with a clock pin over the target
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [get_property $pin slew_max] <= $leaf_slew} continue
    utl::report [format "Clock pin %s slews %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
    lappend leaves [$clock getNet]
}

proc run_centre {run} {
    set x 0
    set y 0
    foreach entry $run {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    return [list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]]
}

# Runs along x, and a buffer for each run but the nearest
set split_leaves 0
foreach leaf [lsort -unique $leaves] {
    set driver ""
    set loads {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $loads] < 2} continue

    set runs {}
    set run {}
    foreach entry [lsort -integer -index 1 $loads] {
        set x [lindex $entry 1]
        if {[llength $run] && $x - $run_x > $leaf_run} {
            lappend runs $run
            set run {}
        }
        if {![llength $run]} { set run_x $x }
        lappend run $entry
    }
    lappend runs $run
    if {[llength $runs] < 2} continue

    lassign [$driver getLocation] buffer_x buffer_y
    set kept ""
    foreach run $runs {
        lassign [run_centre $run] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$kept eq "" || $distance < $kept_distance} {
            set kept $run
            set kept_distance $distance
        }
    }

    # The new buffers join the leaf's input net within the fanout limit of
    # eight, and else hang below the leaf buffer itself.
    set input [[$driver findITerm A] getNet]
    set fanout 0
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} { incr fanout }
    }
    if {$fanout + [llength $runs] - 1 > 8} { set input $leaf }

    foreach run $runs {
        if {$run eq $kept} continue
        lassign [run_centre $run] x y
        set buffer [odb::dbInst_create $block $clock_master clock_eco_split_$split_leaves]
        set net [odb::dbNet_create $block clock_eco_split_${split_leaves}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        foreach entry $run {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        utl::report "Leaf [$leaf getName]: [llength $run] registers take [$buffer getName] on [$input getName]"
        incr split_leaves
    }
    lappend ::rerouted $leaf $input
}
utl::report "Leaf buffers added on extraction: $split_leaves"
if {$split_leaves} { detailed_placement }
