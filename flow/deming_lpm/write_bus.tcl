# ============================================================================
# write_bus.tcl : one lane crossing for each net between the channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Rows B and C stand between the channels. Their pins lie on the outer
# edges, so a margin puts each pin on its own channel's side.
set margin [expr {5 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_node1/} [$inst getName]]} { set ::south_limit [expr {[[$inst getBBox] yMin] + $margin}] }
    if {[regexp {^u_node2/} [$inst getName]]} { set ::north_limit [expr {[[$inst getBBox] yMax] - $margin}] }
}

proc side {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] isBlock]} { set box [$iterm getBBox] }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $::south_limit} { return south }
    if {$y > $::north_limit} { return north }
    return middle
}

# Placement buffers, which this script may take out again.
proc is_repair_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] &&
          [regexp {^(place|rebuffer|split|wire|max_cap|max_length|load_slew)[0-9]+$} [$inst getName]]}
}

# Driver and final loads of a net, through its repair buffers.
proc tree {net buffers_name loads_name} {
    upvar $buffers_name buffers $loads_name loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repair_buffer $inst]} {
            lappend buffers [$inst getName]
            tree [[$inst findITerm X] getNet] buffers loads
        } else {
            lappend loads $iterm
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Far-side buffers
# ----------------------------------------------------------------------------
# The write bus runs from u_cmd_core in channel 2 to four tables there and
# five in channel 1. Placement buffers its bits in trees that branch on both
# sides, so they cross the macro rows twice. The tree of every net between
# the channels is taken out, and one buffer among the far loads takes them
# all, so each bit crosses once and the router picks the lane. Resizing then
# buffers each side again.
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] isBlock] || [is_repair_buffer [$driver getInst]]} continue
    set home [side $driver]
    if {$home eq "middle"} continue
    set buffers {}
    set loads {}
    tree $net buffers loads
    if {[llength $loads] > 20} continue
    set far 0
    foreach iterm $loads {
        set where [side $iterm]
        if {$where ne $home && $where ne "middle"} { incr far }
    }
    if {$far >= 2} { lappend roots [list $driver $buffers] }
}

set removed {}
foreach root $roots { lappend removed {*}[lindex $root 1] }
if {[llength $removed]} { remove_buffers {*}$removed }

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set count 0
foreach root $roots {
    set driver [lindex $root 0]
    set net [$driver getNet]
    set home [side $driver]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set where [side $iterm]
        if {$where ne $home && $where ne "middle"} { lappend far $iterm }
    }
    if {[llength $far] < 2} continue

    set x 0
    set y 0
    foreach iterm $far {
        set box [expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set buffer [odb::dbInst_create $block $buffer_master crossing_${count}_${name}]
    # The new net's name differs from its buffer's, since a netlist cannot
    # hold a net and a cell of one name.
    set branch [odb::dbNet_create $block crossing_${count}_${name}_far]
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr count
}
global_connect
utl::report "Nets between the channels: [llength $roots], placement buffers taken out: [llength $removed], far-side buffers: $count"
