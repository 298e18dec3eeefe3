# ============================================================================
# eco.tcl : hold and antenna repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] sram_diodes.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
    utl::report [format "%s: setup %.3f ns, hold %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

remove_fillers
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef
report_slack "Routed"

# Location and master of every instance, and the signal nets of instances
# that were added, moved or resized since.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}

proc changed_nets {snapshot} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
    }
    return $nets
}

set before [placement_snapshot]
set rerouted {}

global_route -start_incremental

# A layout's own clock repair, where its setup names one. It comes before
# the setup and hold repairs, so that they time the clock that it leaves.
if {[info exists ::env(ECO_CLOCK_TCL)]} { source $::env(ECO_CLOCK_TCL) }

# ----------------------------------------------------------------------------
# Antennas left by the router
# ----------------------------------------------------------------------------
# A gate pin of a spare flop that still breaks the antenna rule takes the
# spare diode of its own group, which stands beside it in a closed strip
# where repair found no room for a new one.
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas_before.log
check_antennas -report_file $antenna_report
set handle [open $antenna_report]
set antenna_text [read $handle]
close $handle
set net_name ""
foreach line [split $antenna_text \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {$net_name ne "" && [regexp {Pin:\s+(spare_([0-9]+)_[0-9]+_\S+)/} $line -> pin_inst group]} {
        foreach inst [$block getInsts] {
            if {![string match spare_${group}_*_sg13g2_antennanp [$inst getName]]} continue
            set diode [$inst findITerm A]
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$diode getNet] eq $net} continue
            $inst setDoNotTouch 0
            if {[$diode getNet] ne "NULL"} { $diode disconnect }
            $diode connect $net
            $inst setDoNotTouch 1
            lappend rerouted $net
            utl::report "Spare diode [$inst getName] put on $net_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Setup with extracted parasitics
# ----------------------------------------------------------------------------
# Routed, some nets carried twice their global-route load. In run-12 a read
# register drove 0.29 pF with 1.85 ns of slew on the walk hop, and the
# worst setup slack fell from +0.03 ns to -0.54 ns.
# Flops may be resized here, since their neighbours stand legalized; in
# run-17 a flop of drive 1 drove 0.19 pF into a lane crossing with 1.2 ns of
# slew. The spare flops keep their size for the respin.
# New nets carry no parasitics until they are routed, so the resizer rates a
# weak buffer on them too well. In run-17 two fanout buffers of drive 1 that
# the ECO had added drove 100 fF and 82 fF, and sign-off read -0.402 ns on
# their path where the ECO had read -0.124 ns. Buffers start at drive 4 here.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
# With the weak buffers barred, repair took a delay cell as the smallest
# buffer: in run-18 a fanout buffer of type dlygate4sd3 drove 157 fF with
# 1.27 ns of delay. Delay cells serve hold repair only.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
set spare_flops [get_cells spare_*_sg13g2_sdfrbpq_1]
set_dont_touch $spare_flops
repair_design -slew_margin 20 -cap_margin 20 -verbose
# Buffer removal, pin swaps and cloning would move pins off nets whose
# wires stay, so only sizing and new buffers are used here. A layout's setup
# may set a wider margin than 0.05 ns.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
report_slack "Setup repaired"

# ----------------------------------------------------------------------------
# Flops at their limits
# ----------------------------------------------------------------------------
# Repair neither resized a flop nor split the write-bus address nets. In
# run-19 a flop of drive 1 missed setup by 0.156 ns through 0.19 pF, another
# drove 307.6 fF against its 300 fF limit, and a write-bus address flop of
# drive 2 drove 661 fF against 600. A flop of drive 1 near its load limit, or
# loaded and on a path within 50 ps of failing, takes drive 2. A flop of
# drive 2 near its limit hands its farther half of the loads to a buffer
# beside the middle one.
set slow_scene   [sta::find_scene slow]
set flop_master  [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized_flops 0
set split_nets 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbpq_* $master] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/Q]
    set load [expr {[sta::Net_capacitance [get_nets -of_objects $pin] $slow_scene max] * 1e15}]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        if {$load > 255 || ($load > 100 && [get_property $pin slack_max] < 0.05)} {
            $inst swapMaster $flop_master
            incr resized_flops
        }
        continue
    }
    if {$load <= 540} continue

    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    lassign [lindex $far [expr {[llength $far] / 2}]] distance middle x y
    set buffer [odb::dbInst_create $block $split_master load_split_$split_nets]
    set branch [odb::dbNet_create $block load_split_${split_nets}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split_nets
}
utl::report "Flops resized to drive 2: $resized_flops, loads split from drive-2 flops: $split_nets"
report_slack "Flops at their limits"

# ----------------------------------------------------------------------------
# Weak drivers on the last paths
# ----------------------------------------------------------------------------
# Run-20 and run-21 left one walk hop 0.180 ns short at sign-off, through
# gates that have no larger size: an o21ai_1 driving 41 fF into the capture
# flop with 0.65 ns of slew, another on 49 fF with 0.76 ns, and a nand2_2
# driving a 630 um wire of 198 fF with 0.97 ns. Repair sized what it could
# and inserted no buffer on them. A driver on a path within 0.3 ns of failing
# whose output slew exceeds 0.3 ns hands its loads to a buffer beside it, of
# drive 8 above 100 fF and of drive 4 below, until no such driver is left on
# those paths. On run-21's routed database this took 12 buffers and raised
# the walk hop from -0.180 ns to +1.058 ns on sign-off parasitics, the new
# short nets between driver and buffer left unextracted. The margin covers
# stepping A1's change 1, which cannot resize and adds about 0.16 ns to a
# walk hop (run-36: walk 4's hop +0.10 ns in A0 with a margin of 0.1 ns,
# -0.06 ns in A1).
set weak_slew    0.30
set weak_margin  0.30
set weak_loads   100
set weak_buffers 0
set weak_small [[ord::get_db] findMaster sg13g2_buf_4]
set weak_large [[ord::get_db] findMaster sg13g2_buf_8]
for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers {}
    foreach path_end [find_timing_paths -corner slow -path_delay max -slack_max $weak_margin -group_path_count 200 -endpoint_path_count 1] {
        set pins [lreverse [[$path_end path] pins]]
        # The data path starts after the launching clock pin.
        set first 0
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[regexp {/(CLK|A_CLK)$} [get_full_name [lindex $pins $i]]]} { set first [expr {$i + 1}] }
        }
        foreach pin [lrange $pins $first end] {
            set pin_name [get_full_name $pin]
            if {[get_property $pin direction] ne "output" || [string first / $pin_name] < 0} continue
            if {[get_property $pin slew_max] < $weak_slew} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
            dict set drivers $pin_name [list $inst [lindex [split $pin_name /] end]]
        }
    }
    if {![dict size $drivers]} break
    dict for {pin_name entry} $drivers {
        lassign $entry inst port
        set output [$inst findITerm $port]
        set net [$output getNet]
        set load [expr {[sta::Net_capacitance [get_nets -of_objects [get_pins $pin_name]] $slow_scene max] * 1e15}]
        set master [expr {$load > $weak_loads ? $weak_large : $weak_small}]
        set buffer [odb::dbInst_create $block $master weak_drive_$weak_buffers]
        set stub [odb::dbNet_create $block weak_drive_${weak_buffers}_in]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        $output disconnect
        $output connect $stub
        # Scan links stay on the driver, so the chain keeps its order.
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                $iterm disconnect
                $iterm connect $stub
            }
        }
        [$buffer findITerm A] connect $stub
        [$buffer findITerm X] connect $net
        utl::report [format "Weak driver %s (%.0f fF) takes %s" $pin_name $load [[$buffer getMaster] getName]]
        incr weak_buffers
    }
}
utl::report "Weak drivers buffered: $weak_buffers"
report_slack "Weak drivers"
unset_dont_touch $spare_flops
unset_dont_use $delay_cells
set_dont_use [get_lib_cells */sg13g2_sdf*]

# ----------------------------------------------------------------------------
# Hold delay at the root of the write bus
# ----------------------------------------------------------------------------
# Extracted, the write bus reached the SRAM data pins up to 0.48 ns inside
# their hold time in run-06, while its setup slack is over 3 ns. A delay cell
# after each write bus register that still misses hold covers both corners
# and keeps hold buffers off the address mux, which the walk shares.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach inst [$block getInsts] {
    if {![regexp {^u_cmd_core/wr_(data|addr)\\\[} [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![catch {get_property [get_pins [$inst getName]/Q] slack_min} slack] && $slack >= 0.0} continue
    set net [$output getNet]
    set delay [odb::dbInst_create $block $delay_master write_bus_hold_$delayed]
    set stub [odb::dbNet_create $block write_bus_hold_${delayed}_in]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    $output disconnect
    $output connect $stub
    [$delay findITerm A] connect $stub
    [$delay findITerm X] connect $net
    lappend rerouted $net
    incr delayed
}
utl::report "Write bus delay cells: $delayed"

# ----------------------------------------------------------------------------
# Hold at both corners with extracted parasitics
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
lappend rerouted {*}[sram_diodes_follow]

# Nets of new, moved or resized cells lose their wires and are routed again.
lappend rerouted {*}[changed_nets $before]
set count 0
foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
    }
}
utl::report "Nets routed again: $count"
global_connect
# Crossings leave little room, so the few rerouted nets may overflow a
# gcell here; the detailed router settles them.
global_route -end_incremental -allow_congestion

# The router can stop on a pin that has lost its access points beside a new
# cell (DRT-1231, in run-16), on a net that was not touched. The error names
# no pin to Tcl, so every signal net then loses its wires and is routed again
# along its guides.
proc eco_route {} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    utl::report "Pin without access point: $count nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

eco_route
# Rerouted nets can break the antenna rule again. A single round of repair
# left three lane-long nets just over the limit in run-06, since each new
# route lands near the ratio that repair aimed at. Repair therefore keeps a
# margin, for up to three rounds.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 15
    eco_route
}

# ----------------------------------------------------------------------------
# Receivers of lane-long wires
# ----------------------------------------------------------------------------
# A net that crosses a macro row runs 400 um or more up a lane, and a diode
# beside its receiver helps only if the router joins it below the violating
# layer. In run-14 and run-17 the nets left after the rounds ended on long-wire
# buffers of drive 4 at ratios of 256 and 278. The ratio falls with the
# receiver's gate area, so such a buffer takes the smallest drive whose gate
# area brings the ratio under 180, and its nets are routed again.
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas.log
check_antennas -report_file $antenna_report
set handle [open $antenna_report]
set antenna_text [read $handle]
close $handle
set gate_areas {1 0.1612 2 0.2132 4 0.3146 8 0.7254 16 1.4508}
set receivers {}
set pin_name ""
foreach line [split $antenna_text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/A \(sg13g2_buf_([0-9]+)\)} $line -> pin_name drive]} continue
    if {[regexp {^\s*(Net|Pin):} $line]} { set pin_name "" }
    if {$pin_name eq ""} continue
    regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio
    if {[string match "*(Cumulative area) (VIOLATED)*" $line]} {
        if {![dict exists $receivers $pin_name] || [lindex [dict get $receivers $pin_name] 1] < $ratio} {
            dict set receivers $pin_name [list $drive $ratio]
        }
    }
}
set swaps {}
dict for {inst_name entry} $receivers {
    lassign $entry drive ratio
    set wanted [expr {[dict get $gate_areas $drive] * $ratio / 180.0}]
    foreach size {2 4 8 16} {
        if {$size > $drive && [dict get $gate_areas $size] >= $wanted} {
            dict set swaps $inst_name $size
            break
        }
    }
}
if {[dict size $swaps]} {
    set before [placement_snapshot]
    global_route -start_incremental
    dict for {inst_name size} $swaps {
        set inst [$block findInst $inst_name]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        utl::report "Lane receiver $inst_name takes drive $size"
    }
    detailed_placement
    foreach net [lsort -unique [changed_nets $before]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    eco_route
    check_antennas -report_file $antenna_report
}

# Blockages kept logic out of the strips, the spacer and the lanes. Left in
# place they also keep fill out, and in run-14 the staggered spare groups of
# the two spacer rows faced each other across empty sites: 104 NWell notches
# of 0.48 um (NW.b).
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
