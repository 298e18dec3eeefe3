# ============================================================================
# deming_lpm_flow.sdc : implementation constraints, scan controls left free
# ============================================================================

# Leave scan_en and test_mode free so that repair sees shift paths as well.
set ::scan_controls_free 1
source $::env(REPO_DIR)/flow/sdc/deming_lpm_func.sdc
