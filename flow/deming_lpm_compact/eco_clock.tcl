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
    lappend ::rerouted $leaf $parent
    utl::report [format "Clock pin %s (%.3f ns) takes %s on %s" [get_full_name $pin] [get_property $pin slew_max] [$buffer getName] [$parent getName]]
    incr moved_sinks
}
utl::report "Registers moved to a leaf of their own: $moved_sinks"
if {$moved_sinks} { detailed_placement }
