# ============================================================================
# views.mk : hand-off views, spare map and front-end XOR
# ============================================================================

# VIEW_SOURCE may name another folder holding a stepping's final results,
# and VIEW_TAG names its views, work folder and logs.
VIEW_SOURCE  ?= $(RESULTS)
VIEW_TAG     ?= $(FLOW_VARIANT)
VIEW_DIR     ?= $(VIEWS)/$(VIEW_TAG)
VIEW_CORNERS  = slow typ fast
VIEW_WORK     = $(WORK)/objects/ihp-sg13g2/deming_lpm/$(VIEW_TAG)/views
VIEW_SDC      = $(VIEW_WORK)/model.sdc
VIEW_ANCHOR   = $(VIEW_SOURCE)/6_final.gds
VIEW_ENV      = VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_SDC=$(VIEW_SDC)
PYTHON_EXE   ?= python3

VIEW_FILES = $(addprefix $(VIEW_DIR)/deming_lpm,.gds .lef .v _func.sdc _shift.sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/deming_lpm_$(corner).lib $(VIEW_DIR)/deming_lpm_$(corner).spef) \
             $(VIEW_DIR)/clock_insertion.txt

.PHONY: views spare-map xor-a1 xor-bad

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout, netlist and mode constraints
# ----------------------------------------------------------------------------
$(VIEW_DIR)/deming_lpm.gds: $(VIEW_ANCHOR)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/deming_lpm.v: $(VIEW_ANCHOR)
	mkdir -p $(@D)
	cp $(VIEW_SOURCE)/6_final.v $@

$(VIEW_DIR)/deming_lpm_%.sdc: flow/sdc/deming_lpm_%.sdc $(VIEW_ANCHOR)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/deming_lpm.lef: $(VIEW_ANCHOR) scripts/views_lef.tcl
	mkdir -p $(@D)
	$(VIEW_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_lef.tcl RUN_LOG_NAME_STEM=views_$(VIEW_TAG)_lef NUM_CORES=2

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------
# The model's constraints are the function mode's with the scan controls left
# free, as in the flow, so that one view serves shift as well. Port drivers
# are dropped, because write_timing_model adds a driver's delay to every arc.
$(VIEW_SDC): flow/sdc/deming_lpm_func.sdc
	mkdir -p $(@D)
	{ echo 'set ::scan_controls_free 1'; sed '/^set_driving_cell/d' $<; } > $@

$(VIEW_DIR)/deming_lpm_%.lib $(VIEW_DIR)/deming_lpm_%.spef $(VIEW_WORK)/arrival_%.txt: $(VIEW_ANCHOR) $(VIEW_SDC) scripts/views.tcl
	mkdir -p $(VIEW_DIR)
	$(VIEW_ENV) VIEW_ARRIVAL=$(VIEW_WORK)/arrival_$*.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$(VIEW_TAG)_$* CORNERS=$* NUM_CORES=2

$(VIEW_DIR)/clock_insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/deming_lpm_$(corner).lib $(VIEW_WORK)/arrival_$(corner).txt) \
                                 scripts/clock_insertion.py
	python3 scripts/clock_insertion.py $(VIEW_DIR) $(VIEW_WORK) $(VIEW_CORNERS) > $@.new
	mv $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
SPARE_DOC = doc/spare_map$(if $(filter deming_lpm,$(BLOCK)),,_compact).rst

spare-map: $(VIEW_ANCHOR)
	SPARE_DB=$(VIEW_SOURCE)/6_final.odb SPARE_DOC=$(SPARE_DOC) SPARE_VARIANT=$(FLOW_VARIANT) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/spare_map.tcl

# ----------------------------------------------------------------------------
# Front-end XOR
# ----------------------------------------------------------------------------
# Stepping A1 changes metal only, so every layer up to Contact must match A0.
HANDOFF = $(CURDIR)/build/handoff
XOR_A0 ?= $(WORK)/results/ihp-sg13g2/deming_lpm/base/6_final.gds
XOR_A1 ?= $(WORK)/results/ihp-sg13g2/deming_lpm/a1/6_final.gds

xor-a1:
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/xor_gds.py $(XOR_A0) $(XOR_A1) > $(HANDOFF)/xor_a1.txt 2>&1; \
	  status=$$?; cat $(HANDOFF)/xor_a1.txt; exit $$status

# The copy with one cell moved by a site must fail, on each layer listed.
xor-bad:
	mkdir -p $(HANDOFF)/xor_bad
	$(PYTHON_EXE) tests/cases/xor_bad/move_cell.py $(XOR_A0) $(HANDOFF)/xor_bad/moved.gds sg13g2_nand2_1
	if $(PYTHON_EXE) scripts/xor_gds.py $(XOR_A0) $(HANDOFF)/xor_bad/moved.gds > $(HANDOFF)/xor_bad/xor.log 2>&1; then \
	  cat $(HANDOFF)/xor_bad/xor.log; echo "xor-bad: FAIL, the moved cell passed"; exit 1; fi
	cat $(HANDOFF)/xor_bad/xor.log
	while read -r line; do \
	  grep -qF "$$line" $(HANDOFF)/xor_bad/xor.log || { echo "xor-bad: FAIL, missing '$$line'"; exit 1; }; \
	done < tests/cases/xor_bad/expected.txt
	@echo "xor-bad: PASS, the XOR failed on the moved cell"
