# ============================================================================
# report_paths.tcl : worst slow-corner paths by floorplan group
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
# Port delays count from the mean clock arrival once the tree exists; read
# before it, run-22's result port showed -0.268 ns where sign-off read
# +2.145 ns.
set tree_built [expr {[info exists ::env(REPORT_SPEF)] || ![string match 3_* $::env(REPORT_STAGE)]}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(REPO_DIR)/flow/sdc/deming_lpm_func.sdc

# A routed stage is timed with its tree and the extracted parasitics that it
# is given. Before routing, each stage is timed on the flow's own estimate:
# placement wires up to the tree, the guides of the global route after it.
if {$tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    if {[string match 5_* $::env(REPORT_STAGE)]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Worst path of one group at the slow corner, with its logic depth.
proc report_group {name args} {
    set ends [find_timing_paths {*}$args -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts [format "%-10s no path" $name]
        return
    }
    set tns 0.0
    set failing 0
    foreach end $ends {
        set slack [$end slack]
        if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
    }
    # Path ends go stale once report_checks searches again.
    set worst_slack [[lindex $ends 0] slack]
    set pins [lreverse [[[lindex $ends 0] path] pins]]

    sta::redirect_string_begin
    report_checks {*}$args -corner slow -path_delay max -sort_by_slack -format full -fields {fanout cap slew} -digits 3
    set text [sta::redirect_string_end]
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end

    # Logic depth: cell outputs between the startpoint and the endpoint.
    set names [lmap pin $pins {get_full_name $pin}]
    set first [lsearch -regexp $names "^[regsub -all {[][$\\.]} $start {\\&}](/|$)"]
    set depth 0
    foreach pin [lrange $pins [expr {$first + 1}] end-1] {
        if {[get_property $pin direction] eq "output"} { incr depth }
    }
    puts [format "%-10s WNS %7.3f ns  TNS %8.3f ns  failing %5d  depth %2d  %s -> %s" \
        $name [expr {$worst_slack * 1e9}] [expr {$tns * 1e9}] $failing $depth $start $end]
    puts $text
}

set macro_clocks  [get_pins -hierarchical */A_CLK]
set macro_address [concat [get_pins -hierarchical */A_ADDR*] [get_pins -hierarchical */A_MEN] [get_pins -hierarchical */A_REN]]
set macro_write   [concat [get_pins -hierarchical */A_DIN*] [get_pins -hierarchical */A_WEN]]
set read_registers {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^u_(label|level0|node[1-6]|nexthop)/read_word} [get_full_name $cell]]} { lappend read_registers $cell }
}
set side_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_(side_pipe|walk[0-6])/} [get_full_name $cell]]} { lappend side_registers $cell }
}
set update_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^u_cmd_core/} [get_full_name $cell]]} { lappend update_cells $cell }
}

puts "=================================================================="
puts "Worst slow-corner setup paths by group"
puts "=================================================================="
report_group sram_read -from $macro_clocks
report_group walk      -from $read_registers -to $macro_address
report_group key_ride  -to $side_registers
report_group write_bus -from $update_cells -to $macro_write
report_group ports_in  -from [all_inputs]
report_group ports_out -to [all_outputs]
report_group apb       -from [get_clocks apb_clk] -to [get_clocks apb_clk]
report_group crossing  -from [get_clocks apb_clk] -to [get_clocks core_clk]
report_group all       -to [all_registers]
report_worst_slack -max
report_tns
