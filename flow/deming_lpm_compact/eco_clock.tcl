# ============================================================================
# eco_clock.tcl : clock pins over the slew target, on extraction
# ============================================================================

# A register whose clock pin slews more than 0.15 ns at the slow corner on
# the extraction leaves its leaf and takes a leaf buffer of its own beside
# it, on the leaf's input net. In run-32 the placement estimate missed one
# such leaf, whose wire ran round u_level0 (200 ps at typical).
set block [ord::get_db_block]
set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [get_property $pin slew_max] <= 0.15} continue
    set leaf [$clock getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $clock_master clock_eco_leaf_$moved_sinks]
    set net [odb::dbNet_create $block clock_eco_leaf_${moved_sinks}_net]
    $net setSigType CLOCK
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $clock disconnect
    $clock connect $net
    lappend moved_pins $pin
    lappend ::rerouted $leaf $parent
    utl::report [format "Clock pin %s (%.3f ns) takes %s on %s" [get_full_name $pin] [get_property $pin slew_max] [$buffer getName] [$parent getName]]
    incr moved_sinks
}
utl::report "Registers moved to a leaf of their own: $moved_sinks"

# Leaves over the fanout limit
# In run-36 the tree builder left five gated nets of the side pipe with one
# buffer driving 16 registers, against the Liberty fanout limit of 8. Such a
# leaf hands the half of its registers farther along x to a buffer at their
# centre on its input net.
set split_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
    set leaf [[$inst findITerm X] getNet]
    if {$leaf eq "NULL"} continue
    set loads {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= 8} continue
    set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach entry $far {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    set parent [[$inst findITerm A] getNet]
    set buffer [odb::dbInst_create $block $clock_master clock_eco_fanout_$split_leaves]
    set net [odb::dbNet_create $block clock_eco_fanout_${split_leaves}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} { lappend split_pins $pin }
    }
    lappend ::rerouted $leaf $parent
    utl::report "Leaf [$leaf getName]: [llength $far] of [llength $loads] registers take [$buffer getName]"
    incr split_leaves
}
utl::report "Leaves split at the fanout limit: $split_leaves"
if {$moved_sinks || $split_leaves} { detailed_placement }

# The new leaf nets have no extraction when hold is repaired, so their
# registers are repaired against more hold uncertainty, in this session
# only. A moved register's buffer hangs on its leaf's input net, whose wire
# now reaches out to it: in run-36 one such register was clocked 0.36 ns
# later at the fast corner than its launching neighbour once routed, and
# missed hold by 31 ps after repair against 0.10 ns. The moved registers
# take 0.45 ns, and the registers of split leaves, which met hold, 0.10 ns.
if {[info exists split_pins]} { set_clock_uncertainty -hold 0.10 $split_pins }
if {[info exists moved_pins]} { set_clock_uncertainty -hold 0.45 $moved_pins }
