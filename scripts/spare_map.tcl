# ============================================================================
# spare_map.tcl : spare cell map of a routed database
# ============================================================================

set database $::env(SPARE_DB)
set document $::env(SPARE_DOC)
set variant  $::env(SPARE_VARIANT)
# The commit that built the database, which is the checkout's own unless given
if {[info exists ::env(SPARE_COMMIT)]} {
    set commit $::env(SPARE_COMMIT)
} elseif {[catch {exec git rev-parse --short HEAD} commit]} {
    puts "spare_map: no commit: $commit"
    exit 1
}
if {![file exists $database]} {
    puts "spare_map: no database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# Simple reStructuredText table; the first column never stays empty.
proc table {headers rows} {
    set widths {}
    foreach header $headers { lappend widths [string length $header] }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set lines [list [join $rule "  "]]
    foreach row [concat [list $headers] [list {}] $rows] {
        if {![llength $row]} { lappend lines [join $rule "  "]; continue }
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines [join $rule "  "]
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_(.+)$} [$inst getName] -> group index cell]} continue
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        puts "spare_map: [$inst getName] is now $master"
        exit 1
    }
    lappend spares [list $group $index $inst]
}
if {![llength $spares]} {
    puts "spare_map: no spare cells in $database"
    exit 1
}
set spares [lsort -integer -index 0 [lsort -integer -index 1 $spares]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The next link of a chain is the one SCD pin, or the scan_out port, that a
# net reaches through the buffers and delay cells that repair put on it.
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $inst
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

array set chain_of {}
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "spare_map: scan_in\[$chain\] drives nothing"
        exit 1
    }
    set net [$port getNet]
    set position 0
    while 1 {
        set links [chain_successors $net]
        if {[llength $links] != 1} {
            puts "spare_map: chain $chain splits or stops after position $position ([llength $links] links)"
            exit 1
        }
        set link [lindex $links 0]
        if {[string match *dbBTerm* $link]} {
            if {[$link getName] ne "scan_out\[$chain\]"} {
                puts "spare_map: chain $chain ends at [$link getName]"
                exit 1
            }
            break
        }
        set chain_of([$link getName]) [list $chain [incr position]]
        set net [[$link findITerm Q] getNet]
        if {$net eq "NULL"} {
            puts "spare_map: chain $chain stops at [$link getName], whose Q is open"
            exit 1
        }
    }
    lappend chain_lengths $position
}

# ----------------------------------------------------------------------------
# Spare tables
# ----------------------------------------------------------------------------
set spare_rows {}
set flop_rows  {}
set groups     {}
set cell_count {}
set spare_boxes {}
foreach spare $spares {
    lassign $spare group index inst
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x [format %.2f [um [$box xMin]]]
    set y [format %.2f [um [$box yMin]]]
    dict set groups $group 1
    dict incr cell_count $master
    lappend spare_boxes [list $master $name $group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    set chain    ""
    set position ""
    if {[[$inst getMaster] isSequential]} {
        if {![info exists chain_of($name)]} {
            puts "spare_map: spare flop $name is in no scan chain"
            exit 1
        }
        lassign $chain_of($name) chain position
        lappend flop_rows [list $name $group $x $y $chain "$position of [lindex $chain_lengths $chain]"]
    }
    lappend spare_rows [list $name $master $group $x $y $chain $position]
}

set full_groups 0
set gate_groups 0
foreach group [dict keys $groups] {
    if {[llength [lsearch -all -index 2 $spare_boxes $group]] == 8} { incr full_groups } else { incr gate_groups }
}

set count_rows {}
foreach master [lsort [dict keys $cell_count]] { lappend count_rows [list $master [dict get $cell_count $master]] }

# ----------------------------------------------------------------------------
# Changed stages
# ----------------------------------------------------------------------------
# A stage's distance to a spare is taken from the mean of its cells' centres
# to the nearest point of the spare's outline.
set stages {u_walk1 u_walk2 u_walk3 u_walk4 u_walk5 u_walk6 u_cmd_core u_apb_if}
set kinds  {sg13g2_and4_1 sg13g2_and3_1 sg13g2_nor2b_1}
set stage_rows {}
foreach stage $stages {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $stage/* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
        set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
        incr count
    }
    if {!$count} {
        puts "spare_map: no cells under $stage"
        exit 1
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set row [list $stage $count [format "%.1f, %.1f" $cx $cy]]
    foreach kind $kinds {
        set found {}
        foreach spare $spare_boxes {
            lassign $spare master name group x1 y1 x2 y2
            if {$master ne $kind} continue
            lappend found [list [expr {hypot(max($x1 - $cx, 0.0, $cx - $x2), max($y1 - $cy, 0.0, $cy - $y2))}] $group]
        }
        set found [lsort -real -index 0 $found]
        lappend row [format "%.1f (%s)" {*}[lindex $found 0]]
        # Each level's decode takes two and4.
        if {$kind eq "sg13g2_and4_1"} { lappend row [format "%.1f (%s)" {*}[lindex $found 1]] }
    }
    lappend stage_rows $row
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# The compact derivative has a map of its own, and no change has taken its
# spares yet.
if {[file tail $document] eq "spare_map.rst"} {
    set title "Deming-LPM Spare Cell Map"
    set stage_text "Stepping A1 takes two and4, an and3 and two nor2b in each of walks 1 to
        6, gates and one flop in the command core, and three gates in the APB
        interface (Deming-LPM Specification, section 10)."
} else {
    set title "Deming-LPM Compact Derivative Spare Cell Map"
    set stage_text "The derivative holds stepping A1's function in its own logic, so no
        change has taken a spare. A respin of it would tap the stages that A1's
        changes tapped (Deming-LPM Specification, section 10)."
}
set rule  [string repeat = [string length $title]]
set parts [list \
    ".. ===========================================================================
.. [file tail $document] : spare cells of the routed block, generated
.. ===========================================================================
.. Generated by scripts/spare_map.tcl (make spare-map). Edits are lost when it
.. is generated again." \
    "$rule\n$title\n$rule" \
    [wrap "This map is generated by ``scripts/spare_map.tcl`` through ``make
        spare-map`` from the routed database of flow variant ``$variant``, built
        from commit $commit. It
        lists the spare cells that a metal-only respin can use, where they stand
        and how the spare flops sit in the scan chains. Locations are the
        lower-left corner of each cell in micrometres from the die origin."] \
    [heading "1. Spare groups" =] \
    [wrap "The block holds [dict size $groups] spare groups with [llength $spare_rows]
        cells. $full_groups groups carry a scan flop, an and4, an and3, two nor2b and an
        antenna diode, and $gate_groups groups carry the gates only. A group's number is the middle field of its cells' names
        (``spare_<group>_<index>_<cell>``). The cells are counted by type below."] \
    [table {Cell Count} $count_rows] \
    [heading "2. Changed stages" =] \
    [wrap "$stage_text The table below gives, for each stage, the distance in
        micrometres from the mean of its cells' centres to the nearest point of
        the nearest spare of each type, and of the second nearest and4, with
        that spare's group in parentheses."] \
    [table {Stage Cells {Centre (um)} and4 {second and4} and3 nor2b} $stage_rows] \
    [heading "3. Spare scan flops" =] \
    [wrap "Every spare flop is on ``core_clk`` and stitched into a chain. The chains
        are traced from ``scan_in`` through each SCD and Q link to ``scan_out``,
        buffers included, and position 1 is the flop next to ``scan_in``. The
        chain lengths are [join $chain_lengths {, }] for chains 0 to 7. The
        [llength $flop_rows] spare flops are listed below."] \
    [table {Instance Group x y Chain Position} $flop_rows] \
    [heading "4. Spare cells" =] \
    [wrap "Every spare cell is listed below by group, with the chain and position of
        the flops."] \
    [table {Instance Cell Group x y Chain Position} $spare_rows]]

set channel [open $document w]
puts $channel [join $parts \n\n]
close $channel
puts [format "spare_map: %d groups (%d full, %d gates only), %d cells, %d flops, written to %s" \
    [dict size $groups] $full_groups $gate_groups [llength $spare_rows] [llength $flop_rows] $document]
foreach row $stage_rows { puts "spare_map: [join $row {  }]" }
