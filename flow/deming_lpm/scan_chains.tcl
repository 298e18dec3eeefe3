# ============================================================================
# scan_chains.tcl : scan chains stitched by location and clock
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Clock port behind a register clock pin, through gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set net [$input getNet]; break }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set domains(core_clk) {}
set domains(apb_clk)  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists domains($root)]} {
        utl::error FLW 8 "[$inst getName] is clocked from '$root', outside both chains' clocks"
    }
    set box [$inst getBBox]
    lappend domains($root) [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Serpentine order in bands of 40 um, so each chain covers one slab.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / 40.0)}]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lappend order [lindex $item 0] }
    return $order
}

# A synchronizer's first stage is moved right before its second stage, so
# that in shift mode too its output feeds that one flop alone.
proc synchronizer_first_stage {inst} {
    return [regexp {/meta(\\?\[|\$|$)} [$inst getName]]
}

proc keep_synchronizers {order} {
    foreach inst $order {
        if {![synchronizer_first_stage $inst]} continue
        set second ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} { set second [$iterm getInst] }
        }
        if {$second eq ""} { utl::error FLW 9 "[$inst getName] drives no second stage" }
        set order [lsearch -all -inline -not -exact $order $inst]
        set order [linsert $order [lsearch -exact $order $second] $inst]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chains: 0 to 6 on core_clk, 7 on apb_clk
# ----------------------------------------------------------------------------
set core_order [keep_synchronizers [serpentine $domains(core_clk)]]
set per_chain  [expr {int(ceil([llength $core_order] / 7.0))}]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
    set end [expr {$chain == 6 ? [llength $core_order] - 1 : min($start + $per_chain, [llength $core_order]) - 1}]
    # A chain never ends on a first stage: it goes with its second stage.
    if {$chain < 6 && [synchronizer_first_stage [lindex $core_order $end]]} { incr end -1 }
    set chains($chain) [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}
set chains(7) [keep_synchronizers [serpentine $domains(apb_clk)]]

set scan_enable [[$block findBTerm scan_en] getNet]

for {set chain 0} {$chain < 8} {incr chain} {
    set flops $chains($chain)

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }

    foreach inst $flops {
        foreach {pin net} [list SCE $scan_enable SCD $previous] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $q connect $previous
        }
    }

    # The port's constant driver gives way to the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {$constant ne "NULL" && ![llength [$constant getBTerms]]} {
        foreach iterm [$constant getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {![llength [$constant getITerms]]} { odb::dbNet_destroy $constant }
    }

    utl::report "Scan chain $chain: [llength $flops] flops"
}
