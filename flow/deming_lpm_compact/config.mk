# ============================================================================
# config.mk : block setup of deming_lpm_compact for the flow
# ============================================================================

# Stepping A1's function on a smaller outline. Settings not named here are
# deming_lpm's.
COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)/../deming_lpm/config.mk

export DESIGN_NICKNAME = deming_lpm_compact

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Ten rows off the frozen core's height, at its width. The band runs from
# 50%, which the placed design must reach before the tree and the repairs
# add to it (50.4% in run-29), to the plan's 56.6% with three points above.
export CORE_OUTLINE     = 1740.96 1304.10
export UTILIZATION_BAND = 0.50 0.596

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The issue unit and key queue are held in channel 1 before the scan chains
# are stitched.
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/issue_place.tcl

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(COMPACT_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Routed, a lane-long net read about 0.15 ns slower than on the fitted
# estimate: in run-29 the issue's credit path crossed the lanes twice and
# lost 0.39 ns from global route to the routed extraction. Repair after the
# tree and at global route keeps 0.25 ns of setup in hand, that loss less
# the 0.16 ns that the ECO stage may leave to repair.
export SETUP_SLACK_MARGIN = 0.25

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
export ECO_CLOCK_TCL = $(COMPACT_DIR)/eco_clock.tcl

# The queue-count path into the command engine (group all) lost 0.14 ns from
# the ECO's repaired slack to sign-off in run-38, through the rerouted nets
# of the repair, and missed by 0.064 ns with a margin of 0.05 ns. Setup
# repair on the routed database keeps 0.25 ns.
export ECO_SETUP_MARGIN = 0.25
