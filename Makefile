# ============================================================================
# Makefile : build targets of deming_lpm
# ============================================================================

NUM_CORES    ?= 8
FLOW_VARIANT ?= base

# BLOCK names the layout: deming_lpm (steppings A0 and A1) or the compact
# derivative deming_lpm_compact. The derivative's folder holds only the files
# in which it differs, and takes the others from deming_lpm's.
BLOCK        ?= deming_lpm
BASE_DIR     := $(CURDIR)/flow/deming_lpm
BLOCK_DIR    := $(CURDIR)/flow/$(BLOCK)
WORK         := $(CURDIR)/build/$(if $(filter deming_lpm,$(BLOCK)),flow,compact)
RESULTS      := $(WORK)/results/ihp-sg13g2/$(BLOCK)/$(FLOW_VARIANT)
LOGS         := $(WORK)/logs/ihp-sg13g2/$(BLOCK)/$(FLOW_VARIANT)
block_files   = $(foreach file,$(1),$(firstword $(wildcard $(BLOCK_DIR)/$(file)) $(BASE_DIR)/$(file)))

# yosys abc hangs on a long TMPDIR.
export TMPDIR = /tmp

# A call names its stages in order, as in do-5_2_route do-5_3_fillcell, so
# the flow's make takes no job slots from an outer -j.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(BLOCK_DIR)/config.mk \
       WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       $(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

RTL            = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard rtl/*.sv))
SDC            = $(wildcard flow/sdc/*.sdc)
SETUP          = $(sort $(BASE_DIR)/config.mk $(BLOCK_DIR)/config.mk) $(wildcard $(BLOCK_DIR)/layer_rc.tcl)
FLOORPLAN_TCL  = $(call block_files,outline.tcl tracks.tcl fastroute.tcl scan.tcl macros.tcl rows.tcl pdn.tcl pin_escape.tcl spares.tcl)
PLACE_TCL      = $(call block_files,scan_chains.tcl pins.tcl supplies.tcl write_bus.tcl) scripts/clock_root.tcl \
                 $(wildcard $(BLOCK_DIR)/issue_place.tcl)
CTS_TCL        = $(call block_files,cts.mk clock_pins.tcl clock_trunk.tcl blockages.tcl post_cts.tcl)
GRT_TCL        = $(call block_files,route.mk fastroute.tcl pre_global_route.tcl sram_diodes.tcl blockages.tcl)
ROUTE_TCL      = $(call block_files,route.mk)
FINISH_TCL     = $(call block_files,route.mk)
VIEWS          = $(WORK)/views

.PHONY: all synth floorplan place cts route-global route gds views ci-flow check-setup \
        check-floorplan check-floorplan-bad report-place report-paths report-stages report-signoff-paths report-congestion report-clock report-slack \
        picture clean-flow

all: views views-a1 compact-views

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksum of a stage's inputs and the stamp of the stage
# before it. It is rewritten only when that checksum changes, so a stage
# reruns for changed content and never for a touched file. The inputs are
# named relative to the checkout, so that a second checkout whose build/
# links to this one's finds the same stamps.
STAMPS = $(WORK)/stamps/$(FLOW_VARIANT)

STAMP_INPUTS_synth     = $(RTL) $(SDC) $(SETUP)
STAMP_INPUTS_floorplan = $(STAMPS)/synth.md5 $(FLOORPLAN_TCL)
STAMP_INPUTS_place     = $(STAMPS)/floorplan.md5 $(PLACE_TCL)
STAMP_INPUTS_cts       = $(STAMPS)/place.md5 $(CTS_TCL)
STAMP_INPUTS_grt       = $(STAMPS)/cts.md5 $(GRT_TCL)
STAMP_INPUTS_route     = $(STAMPS)/grt.md5 $(ROUTE_TCL)
STAMP_INPUTS_eco       = $(STAMPS)/route.md5 $(call block_files,eco_extract.tcl eco.tcl sram_diodes.tcl blockages.tcl) $(wildcard $(BLOCK_DIR)/eco_clock.tcl)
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
	@md5sum $(patsubst $(CURDIR)/%,%,$(STAMP_INPUTS_$*)) | md5sum > $@.new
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
	$(ORFS) run RUN_SCRIPT=$(call block_files,eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(call block_files,eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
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
	  SDC_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(call block_files,check_setup.tcl) RUN_LOG_NAME_STEM=check_setup_$$mode || exit 1; \
	  if grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB|PSM)-[0-9]+\]' $(LOGS)/check_setup_$$mode.log; then \
	    echo "check-setup: timer or database warnings in mode $$mode"; exit 1; fi; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The bad case must fail, and for each of its planted faults. The derivative
# has a case of its own.
FLOORPLAN_BAD = tests/cases/floorplan_bad$(if $(filter deming_lpm,$(BLOCK)),,_compact)

check-floorplan-bad: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(FLOORPLAN_BAD)/break.tcl RUN_LOG_NAME_STEM=floorplan_bad_input
	if CHECK_DB=$(RESULTS)/floorplan_bad.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=floorplan_bad MAX_ROUTING_LAYER=TopMetal1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	while read -r line; do \
	  grep -qF "$$line" $(LOGS)/floorplan_bad.log || { echo "check-floorplan-bad: missing '$$line'"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	@echo "check-floorplan-bad: every planted fault was found"

ci-flow: check-setup check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report-place: place
	REPORT_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(call block_files,report_paths.tcl) RUN_LOG_NAME_STEM=report_paths_place

# Worst path of each group on the final layout, slow corner alone.
report-paths: gds
	REPORT_STAGE=6_final REPORT_SPEF=$(RESULTS)/6_final.spef $(ORFS) run RUN_SCRIPT=$(call block_files,report_paths.tcl) \
	  RUN_LOG_NAME_STEM=report_paths_final CORNERS=slow
	grep -E '^[a-z_]+ +(WNS|no path)' $(LOGS)/report_paths_final.log

# The correlation table: each stage's worst path per group, on the flow's own
# estimates up to global route, and routed on the extraction that the ECO
# stage reads (the kit's rules with sign-off's factor of 1.12).
report-stages: route
	for stage in 3_place 4_cts 5_1_grt; do \
	  REPORT_STAGE=$$stage $(ORFS) run RUN_SCRIPT=$(call block_files,report_paths.tcl) \
	    RUN_LOG_NAME_STEM=report_paths_$$stage CORNERS=slow || exit 1; \
	done
	REPORT_STAGE=5_3_fillcell REPORT_SPEF=$(RESULTS)/5_4_eco_slow.spef $(ORFS) run RUN_SCRIPT=$(call block_files,report_paths.tcl) \
	  RUN_LOG_NAME_STEM=report_paths_routed CORNERS=slow
	for log in 3_place 4_cts 5_1_grt routed; do \
	  grep -E '^[a-z_]+ +(WNS|no path)' $(LOGS)/report_paths_$$log.log > $(LOGS)/report_paths_$$log.groups || exit 1; \
	  sed "s/^/$$log /" $(LOGS)/report_paths_$$log.groups; \
	done

# The final layout on sign-off's own slow extraction, copied out of its
# folder first, since the next sign-off run empties it.
report-signoff-paths:
	cp build/signoff/$(BLOCK)/parasitics/slow_1p08V_125C.spef $(RESULTS)/6_final_signoff_slow.spef
	REPORT_STAGE=6_final REPORT_SPEF=$(RESULTS)/6_final_signoff_slow.spef $(ORFS) run RUN_SCRIPT=$(call block_files,report_paths.tcl) \
	  RUN_LOG_NAME_STEM=report_paths_signoff CORNERS=slow
	grep -E '^[a-z_]+ +(WNS|no path)' $(LOGS)/report_paths_signoff.log

report-congestion: route-global
	QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=5_1_grt CONGESTION_IMAGE=$(WORK)/reports/congestion \
	  $(ORFS) run RUN_SCRIPT=$(call block_files,congestion.tcl) RUN_LOG_NAME_STEM=congestion_grt

# Setup and hold of one stage in the function mode, one corner a session.
SLACK_STAGE ?= 6_final
report-slack:
	for corner in slow fast; do \
	  REPORT_STAGE=$(SLACK_STAGE) REPORT_SDC=$(SLACK_STAGE).sdc $(ORFS) run RUN_SCRIPT=$(call block_files,report_slack.tcl) \
	    RUN_LOG_NAME_STEM=report_slack_$(SLACK_STAGE)_$$corner CORNERS=$$corner || exit 1; \
	done
	grep -h '^SLACK' $(LOGS)/report_slack_$(SLACK_STAGE)_*.log

# The README's picture, from the routed block.
picture: route
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=5_route PICTURE_FILE=$(CURDIR)/doc/$(BLOCK)_layout.jpg \
	  $(ORFS) run RUN_SCRIPT=$(call block_files,picture.tcl) RUN_LOG_NAME_STEM=picture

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
SIGNOFF_CONFIG = signoff/$(BLOCK).toml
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
include scripts/memory_test.mk
include scripts/label_range.mk
include flow/deming_lpm_compact/compact.mk
include flow/deming_lpm/a1.mk
include tb/tb.mk

ci: model-selftest function function-a1 random-start random-start-bad random-start-a1 ci-flow early scan-shift scan-shift-bad xprop xprop-bad \
    memory-test memory-test-bad label-range label-range-bad compact-ci-flow compact-early

# IR-drop feed points follow the TopMetal1 stripes of the grid.
power-sources: $(RESULTS)/2_floorplan.odb
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_TOML=signoff/$(BLOCK)_power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The two steppings and the compact derivative are built side by side, each
# flow at NUM_CORES. Every check runs even when an earlier one fails; the
# target fails at the end if any did, or if a configuration's verdict is not
# SIGNOFF PASS. The last three lines repeat each verdict as the command
# printed it.
FINAL_DB           = $(RESULTS)/6_final.odb
SIGNOFF_LOG        = build/signoff/deming_lpm.log
SIGNOFF_A1_LOG     = build/signoff/deming_lpm-a1.log
SIGNOFF_COMPACT_LOG = build/signoff/deming_lpm_compact.log
ANTENNA_LOG        = build/signoff/antenna_gds.log
ANTENNA_A1_LOG     = build/signoff/antenna_gds_a1.log
# Cores of a sign-off run, beside a build's NUM_CORES. SIGNOFF_FLAGS may add
# --record to every configuration's run.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-steppings signoff-compact check-floorplan-final
signoff:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-steppings signoff-compact || status=1; \
	for log in $(SIGNOFF_LOG) $(SIGNOFF_A1_LOG) $(SIGNOFF_COMPACT_LOG); do \
	  verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1); \
	  echo "make signoff: $${verdict:-no verdict in $$log}"; \
	done; \
	exit $$status

check-floorplan-final: gds
	CHECK_DB=$(FINAL_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final

# A0's sign-off and GDS antenna check run in the background while stepping
# A1 is built from A0's routed database and checked. The project's own checks
# run on the final databases. A background job calls no make target of the
# flow, since two makes in one build folder race on the stage stamps.
signoff-steppings: views
	@mkdir -p build/signoff; failed=""; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -v $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).rc; } & \
	{ $(ANTENNA_CHECK) --gds $(RESULTS)/6_final.gds --work $(CHECKS)/antenna_gds > $(ANTENNA_LOG) 2>&1; \
	  echo $$? > $(ANTENNA_LOG).rc; } & \
	$(MAKE) --no-print-directory check-floorplan-final || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory report-clock || failed="$$failed report-clock"; \
	$(MAKE) --no-print-directory signoff-a1 SIGNOFF_A1_FLAGS="$(SIGNOFF_FLAGS) $(SIGNOFF_A1_FLAGS)" > $(SIGNOFF_A1_LOG) 2>&1 \
	  || failed="$$failed signoff-a1"; \
	cat $(SIGNOFF_A1_LOG); \
	{ $(ANTENNA_CHECK) --gds $(A1_RESULTS)/6_final.gds --work $(CHECKS)/antenna_gds_a1 > $(ANTENNA_A1_LOG) 2>&1; \
	  echo $$? > $(ANTENNA_A1_LOG).rc; } & \
	for check in a1-check a1-equiv scan-shift-a1 views-a1 xor-a1 xor-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; cat $(SIGNOFF_LOG) $(ANTENNA_LOG) $(ANTENNA_A1_LOG); \
	[ "$$(cat $(SIGNOFF_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	[ "$$(cat $(ANTENNA_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed antenna-gds"; \
	[ "$$(cat $(ANTENNA_A1_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed antenna-gds-a1"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; else echo "make signoff: the project's own checks passed"; fi; \
	for log in $(SIGNOFF_LOG) $(SIGNOFF_A1_LOG); do \
	  verdict=$$(grep -h '^SIGNOFF ' $$log | tail -1); \
	  echo "make signoff: $${verdict:-no verdict in $$log}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed verdict";; esac; \
	done; \
	[ -z "$$failed" ]
