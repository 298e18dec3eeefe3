# ============================================================================
# report_slack.tcl : setup and hold slack of one stage and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated.
if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

# The flow SDC leaves the scan controls free, so sign-off's function mode is
# read for these figures.
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/flow/sdc/deming_lpm_func.sdc
set_propagated_clock [all_clocks]

proc figure {args} {
    sta::redirect_string_begin
    {*}$args
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} { return "?" }
    return $value
}

# One corner a session (CORNERS), as sign-off reads them.
puts [format "SLACK %-8s %-5s setup WNS %7s TNS %9s  hold WNS %7s TNS %9s" $stage $::env(CORNERS) \
    [figure report_worst_slack -max -digits 3] [figure report_tns -max -digits 3] \
    [figure report_worst_slack -min -digits 3] [figure report_tns -min -digits 3]]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
