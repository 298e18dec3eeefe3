# ============================================================================
# Makefile : build targets of deming_lpm
# ============================================================================

NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK         := $(CURDIR)/build/flow
BLOCK_DIR    := $(CURDIR)/flow/deming_lpm
RESULTS      := $(WORK)/results/ihp-sg13g2/deming_lpm/$(FLOW_VARIANT)
LOGS         := $(WORK)/logs/ihp-sg13g2/deming_lpm/$(FLOW_VARIANT)

# yosys abc hangs on a long TMPDIR.
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BLOCK_DIR)/config.mk \
       WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       $(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

RTL            = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard rtl/*.sv))
SDC            = $(wildcard flow/sdc/*.sdc)
SETUP          = $(BLOCK_DIR)/config.mk
FLOORPLAN_TCL  = $(addprefix $(BLOCK_DIR)/,outline.tcl tracks.tcl fastroute.tcl scan.tcl macros.tcl rows.tcl pdn.tcl spares.tcl)
PLACE_TCL      = $(addprefix $(BLOCK_DIR)/,scan_chains.tcl pins.tcl supplies.tcl)

.PHONY: all synth floorplan place ci-flow check-setup check-floorplan check-floorplan-bad \
        report-place clean-flow

all: ci-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
# Each stage starts afresh when its inputs or its scripts change, since the
# flow's own rules do not follow the hook scripts.
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) $(SETUP)
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_TCL)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_TCL)
	$(ORFS) clean_place
	$(ORFS) place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Unmatched objects and other timer warnings fail the constraint check.
check-setup: place
	for mode in func shift; do \
	  SDC_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/check_setup.tcl RUN_LOG_NAME_STEM=check_setup_$$mode || exit 1; \
	  if grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB|PSM)-[0-9]+\]' $(LOGS)/check_setup_$$mode.log; then \
	    echo "check-setup: timer or database warnings in mode $$mode"; exit 1; fi; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The bad case must fail, and for each of its planted faults.
check-floorplan-bad: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_bad/break.tcl RUN_LOG_NAME_STEM=floorplan_bad_input
	if CHECK_DB=$(RESULTS)/floorplan_bad.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=floorplan_bad MAX_ROUTING_LAYER=TopMetal1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	while read -r line; do \
	  grep -qF "$$line" $(LOGS)/floorplan_bad.log || { echo "check-floorplan-bad: missing '$$line'"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: every planted fault was found"

ci-flow: check-setup check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report-place: place
	REPORT_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/report_paths.tcl RUN_LOG_NAME_STEM=report_paths_place

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/deming_lpm.toml
PLACED_DB      = $(RESULTS)/3_place.odb

.PHONY: ci function early model model-selftest

model:
	$(MAKE) -C model model

model-selftest:
	python3 model/test_lpm_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -v

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -v

ci: model-selftest function ci-flow early
