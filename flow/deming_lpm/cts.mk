# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

export PRE_CTS_TCL  = $(BLOCK_DIR)/clock_pins.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# CTS_ARGS replaces the flow's separate tree settings. Leaf clusters of eight
# and a root buffered every 100 um keep the Liberty fanout limit of 8. The
# tree gets no non-default rule, since repair after the tree stops on one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -apply_ndr none

# Repair waits for POST_CTS_TCL, where the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
