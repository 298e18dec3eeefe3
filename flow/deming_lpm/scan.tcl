# ============================================================================
# scan.tcl : scan flop replacement ahead of the power grid
# ============================================================================

# scan_replace crashes on this kit once the grid exists, so it runs here.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
report_dft_plan
