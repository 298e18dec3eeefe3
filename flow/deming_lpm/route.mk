# ============================================================================
# route.mk : routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The Liberty limits (2.5 ns, 0.3 pF) let a small gate drive a lane hop of
# 1 mm with 2 ns of delay, so repair at global route works to 40% of the slew
# limit and half the load limit.
export PRE_GLOBAL_ROUTE_TCL         = $(BLOCK_DIR)/pre_global_route.tcl
export SLEW_MARGIN                  = 60
export CAP_MARGIN                   = 50
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# No decap cells: placed after routing they break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Clock leaves over the slew target are split on the routed extraction.
export ECO_CLOCK_TCL = $(BLOCK_DIR)/eco_clock.tcl
