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
FLOORPLAN_TCL  = $(addprefix $(BLOCK_DIR)/,outline.tcl tracks.tcl fastroute.tcl scan.tcl macros.tcl rows.tcl pdn.tcl pin_escape.tcl spares.tcl)
PLACE_TCL      = $(addprefix $(BLOCK_DIR)/,scan_chains.tcl pins.tcl supplies.tcl write_bus.tcl) scripts/clock_root.tcl
CTS_TCL        = $(addprefix $(BLOCK_DIR)/,cts.mk clock_pins.tcl clock_trunk.tcl post_cts.tcl)
GRT_TCL        = $(addprefix $(BLOCK_DIR)/,route.mk fastroute.tcl flop_sizes.tcl)
ROUTE_TCL      = $(addprefix $(BLOCK_DIR)/,route.mk)
FINISH_TCL     = $(addprefix $(BLOCK_DIR)/,route.mk)
VIEWS          = $(WORK)/views

.PHONY: all synth floorplan place cts route-global route gds views ci-flow check-setup \
        check-floorplan check-floorplan-bad report-place report-paths report-congestion report-clock report-slack \
        picture clean-flow

all: views views-a1

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksum of a stage's inputs and the stamp of the stage
# before it. It is rewritten only when that checksum changes, so a stage
# reruns for changed content and never for a touched file.
STAMPS = $(WORK)/stamps/$(FLOW_VARIANT)

STAMP_INPUTS_synth     = $(RTL) $(SDC) $(SETUP)
STAMP_INPUTS_floorplan = $(STAMPS)/synth.md5 $(FLOORPLAN_TCL)
STAMP_INPUTS_place     = $(STAMPS)/floorplan.md5 $(PLACE_TCL)
STAMP_INPUTS_cts       = $(STAMPS)/place.md5 $(CTS_TCL)
STAMP_INPUTS_grt       = $(STAMPS)/cts.md5 $(GRT_TCL)
STAMP_INPUTS_route     = $(STAMPS)/grt.md5 $(ROUTE_TCL)
STAMP_INPUTS_eco       = $(STAMPS)/route.md5 $(BLOCK_DIR)/eco_extract.tcl $(BLOCK_DIR)/eco.tcl
STAMP_INPUTS_gds       = $(STAMPS)/eco.md5 $(FINISH_TCL)

$(STAMPS)/floorplan.md5: $(STAMPS)/synth.md5
$(STAMPS)/place.md5:     $(STAMPS)/floorplan.md5
$(STAMPS)/cts.md5:       $(STAMPS)/place.md5
$(STAMPS)/grt.md5:       $(STAMPS)/cts.md5
$(STAMPS)/route.md5:     $(STAMPS)/grt.md5
$(STAMPS)/eco.md5:       $(STAMPS)/route.md5
$(STAMPS)/gds.md5:       $(STAMPS)/eco.md5

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(STAMP_INPUTS_$*) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
# The flow's own rules go by dates, so each stage is cleaned and run by its
# unconditional target, after the stage before it.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5 | $(RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.md5 | $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.md5 | $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.md5 | $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.md5 | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# Hold and antenna repair on the routed database, with extracted parasitics.
$(RESULTS)/5_route.odb: $(STAMPS)/eco.md5 | $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc

$(RESULTS)/6_final.gds: $(STAMPS)/gds.md5 | $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route-global: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include scripts/views.mk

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

# Worst path of each group on the final layout, slow corner alone.
report-paths: gds
	REPORT_STAGE=6_final REPORT_SPEF=$(RESULTS)/6_final.spef $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/report_paths.tcl \
	  RUN_LOG_NAME_STEM=report_paths_final CORNERS=slow
	grep -E '^[a-z_]+ +(WNS|no path)' $(LOGS)/report_paths_final.log

report-congestion: route-global
	QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=5_1_grt CONGESTION_IMAGE=$(WORK)/reports/congestion \
	  $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/congestion.tcl RUN_LOG_NAME_STEM=congestion_grt

# Setup and hold of one stage in the function mode, one corner a session.
SLACK_STAGE ?= 6_final
report-slack:
	for corner in slow fast; do \
	  REPORT_STAGE=$(SLACK_STAGE) REPORT_SDC=$(SLACK_STAGE).sdc $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/report_slack.tcl \
	    RUN_LOG_NAME_STEM=report_slack_$(SLACK_STAGE)_$$corner CORNERS=$$corner || exit 1; \
	done
	grep -h '^SLACK' $(LOGS)/report_slack_$(SLACK_STAGE)_*.log

# The README's picture, from the routed block.
picture: route
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=5_route PICTURE_FILE=$(CURDIR)/doc/deming_lpm_layout.jpg \
	  $(ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture

report-clock: gds
	for corner in slow fast typ; do \
	  CLOCK_CORNER=$$corner $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CORNERS=$$corner || exit 1; \
	done

clean-flow:
	$(ORFS) clean_all
	rm -rf $(STAMPS) $(VIEWS)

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

include scripts/checks.mk
include eco/a1.mk
include flow/deming_lpm/a1.mk
include tb/tb.mk

ci: model-selftest function function-a1 random-start random-start-bad ci-flow early scan-shift scan-shift-bad xprop xprop-bad

# IR-drop feed points follow the TopMetal1 stripes of the grid.
power-sources: $(RESULTS)/2_floorplan.odb
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_TOML=signoff/deming_lpm_power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both steppings are built and checked: A0's sign-off runs in the background
# while stepping A1 is built from A0's routed database and checked. Every
# check runs even when an earlier one fails; the target fails at the end if
# any did, or if either configuration's verdict is not SIGNOFF PASS. The last
# two lines repeat each verdict as the command printed it. The project's own
# checks run on the final databases.
FINAL_DB       = $(RESULTS)/6_final.odb
SIGNOFF_LOG    = build/signoff/deming_lpm.log
SIGNOFF_A1_LOG = build/signoff/deming_lpm-a1.log
# Cores of A0's sign-off run, beside the A1 build's NUM_CORES.
SIGNOFF_CORES ?= 6

.PHONY: signoff
signoff: views
	@mkdir -p build/signoff; failed=""; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -v > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).rc; } & \
	CHECK_DB=$(FINAL_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory report-clock || failed="$$failed report-clock"; \
	$(MAKE) --no-print-directory signoff-a1 SIGNOFF_A1_FLAGS="$(SIGNOFF_A1_FLAGS)" > $(SIGNOFF_A1_LOG) 2>&1 \
	  || failed="$$failed signoff-a1"; \
	cat $(SIGNOFF_A1_LOG); \
	for check in a1-check a1-equiv scan-shift-a1 views-a1 xor-a1 xor-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; cat $(SIGNOFF_LOG); \
	[ "$$(cat $(SIGNOFF_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; else echo "make signoff: the project's own checks passed"; fi; \
	for log in $(SIGNOFF_LOG) $(SIGNOFF_A1_LOG); do \
	  verdict=$$(grep -h '^SIGNOFF ' $$log | tail -1); \
	  echo "make signoff: $${verdict:-no verdict in $$log}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed verdict";; esac; \
	done; \
	[ -z "$$failed" ]
