# ============================================================================
# sram_diodes.tcl : antenna diodes at the SRAM pins
# ============================================================================

# The SRAM abstract holds none of the metal and gates inside the macro, so
# check_antennas passes nets that break the rule in the GDS. Each SRAM input
# on a logic net takes a diode beside its pin, and each gate that an SRAM
# output drives takes one beside it. A diode names the pin it serves in two
# properties, so that later steps can keep it on that pin's net.
# Inputs tied to a constant are left out, since their tie cell stands at the
# pin.

source [file join [file dirname [info script]] blockages.tcl]

proc sram_diode_target {diode} {
    set inst_name [odb::dbStringProperty_find $diode diode_inst]
    set pin_name  [odb::dbStringProperty_find $diode diode_pin]
    if {$inst_name eq "NULL" || $pin_name eq "NULL"} { return NULL }
    set inst [[ord::get_db_block] findInst [$inst_name getValue]]
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [$pin_name getValue]]
}

proc sram_diode_create {iterm} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode  [odb::dbInst_create $block $master sram_diode_[incr ::sram_diode_count]]
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode diode_inst [[$iterm getInst] getName]
    odb::dbStringProperty_create $diode diode_pin [[$iterm getMTerm] getName]
    return $diode
}

proc is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Insertion before global route
# ----------------------------------------------------------------------------
# Pin diodes stand in the rows nearest the pin edge, which the placer keeps
# free of logic, at the free site nearest each pin. They are FIRM, as are
# the spare groups in those rows, and the blockages give way to them. Gate diodes are legalized beside their
# gates while every other cell stays where it is.
proc sram_diodes_insert {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$master getWidth]
    set ::sram_diode_count 0

    # Occupied spans of each row, by the row's lower edge
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        set inst_box [$inst getBBox]
        dict lappend occupied [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
    }

    set pin_diodes {}
    set gate_diodes {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [is_tied $net]} continue
            if {[$iterm isInputSignal]} {
                lappend pin_diodes [list $iterm $box]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    lappend gate_diodes $load
                }
            }
        }
    }

    # Pin diodes, by pin position along each edge
    set placed_pins 0
    set farthest 0
    foreach entry [lsort -command {apply {{a b} {
        expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
    }}} $pin_diodes] {
        lassign $entry iterm box
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set upward [expr {abs([$pin_box yMax] - [$box yMax]) < abs([$pin_box yMin] - [$box yMin])}]

        # Rows beyond the pin edge, nearest first
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
            if {$upward && [$row_box yMin] >= [$box yMax]} {
                lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
            } elseif {!$upward && [$row_box yMax] <= [$box yMin]} {
                lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
            }
        }
        set rows [lsort -integer -index 0 $rows]

        set location {}
        foreach candidate [lrange $rows 0 3] {
            set row [lindex $candidate 1]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set y1 [$row_box yMin]
            set start [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($site)) * $site}]
            for {set step 0} {$step < 400} {incr step} {
                set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
                set x1 [expr {$start + $offset}]
                set x2 [expr {$x1 + $width}]
                if {$x1 < [$row_box xMin] || $x2 > [$row_box xMax]} continue
                set free 1
                if {[dict exists $occupied $y1]} {
                    foreach span [dict get $occupied $y1] {
                        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { set free 0; break }
                    }
                }
                if {$free} {
                    set location [list $x1 $y1 [$row getOrient]]
                    break
                }
            }
            if {[llength $location]} break
        }
        if {![llength $location]} {
            utl::error FLW 40 "No site for a diode at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $location x1 y1 orient
        set diode [sram_diode_create $iterm]
        $diode setOrient $orient
        $diode setLocation $x1 $y1
        $diode setPlacementStatus FIRM
        clear_blockage $diode
        dict lappend occupied $y1 [list $x1 [expr {$x1 + $width}]]
        set distance [expr {abs($x1 + $width / 2 - $pin_x) + abs($y1 - [$pin_box yMin])}]
        set farthest [expr {max($farthest, $distance)}]
        incr placed_pins
    }
    utl::report [format "SRAM pin diodes: %d, farthest %.2f um from its pin" $placed_pins \
        [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

    # Gate diodes, legalized alone
    set new {}
    foreach load $gate_diodes {
        set diode [sram_diode_create $load]
        $diode setLocation {*}[[$load getInst] getLocation]
        $diode setPlacementStatus PLACED
        lappend new $diode
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    utl::report "SRAM gate diodes: [llength $new]"
    global_connect
}

# ----------------------------------------------------------------------------
# Diodes kept on their pins' nets
# ----------------------------------------------------------------------------
# Repair can buffer between a diode and its pin. Such a diode goes back to
# its pin's net, and the nets whose pins changed are returned for routing.
proc sram_diodes_follow {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sram_diode_* [$inst getName]]} continue
        set target [sram_diode_target $inst]
        if {$target eq "NULL"} {
            utl::error FLW 41 "Diode [$inst getName] has lost its pin"
        }
        set anode [$inst findITerm A]
        set net [$target getNet]
        if {[$anode getNet] eq $net} continue
        if {[$anode getNet] ne "NULL"} {
            lappend moved [$anode getNet]
            $anode disconnect
        }
        $anode connect $net
        lappend moved $net
        utl::report "Diode [$inst getName] back on [$net getName]"
    }
    return $moved
}
