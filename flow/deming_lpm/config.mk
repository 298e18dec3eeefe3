# ============================================================================
# config.mk : block setup of deming_lpm for the flow
# ============================================================================

BLOCK_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_DIR := $(abspath $(BLOCK_DIR)/../..)
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = deming_lpm
export DESIGN_NICKNAME = deming_lpm
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES          ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(REPO_DIR)/flow/sdc/deming_lpm_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 8000

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The area script maps for delay on this kit and gave the faster logic.
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR    = /
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core in um, fixed at RTL freeze, and the utilization band of the floorplan
# check (a ceiling of 56%).
export CORE_OUTLINE     = 1740.96 1341.90
export UTILIZATION_BAND = 0.0 0.56

export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/outline.tcl
export MAKE_TRACKS         = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(BLOCK_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/rows.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL        = $(BLOCK_DIR)/pin_escape.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL         = $(BLOCK_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL          = $(BLOCK_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(BLOCK_DIR)/supplies.tcl
export PRE_RESIZE_TCL                = $(BLOCK_DIR)/write_bus.tcl
export PLACE_DENSITY                 = 0.65
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Repair and run control
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN   = 0.06
export SETUP_SLACK_MARGIN  = 0.0
export SKIP_REPORT_METRICS = 1
export NUM_CORES          ?= 8

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept in files of their own, so that a change there leaves the stages before
# it standing.
include $(BLOCK_DIR)/cts.mk
include $(BLOCK_DIR)/route.mk
