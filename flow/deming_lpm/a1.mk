# ============================================================================
# a1.mk : stepping A1 metal-only ECO on the A0 routed database
# ============================================================================

A1_VARIANT := a1
A0_RESULTS ?= $(WORK)/results/ihp-sg13g2/deming_lpm/base
A1_RESULTS  = $(WORK)/results/ihp-sg13g2/deming_lpm/$(A1_VARIANT)
A1_REPORTS  = $(WORK)/reports/ihp-sg13g2/deming_lpm/$(A1_VARIANT)
A1_STAMPS   = $(WORK)/stamps/$(A1_VARIANT)
A1_GATES    = $(A1_RESULTS)/6_0_a1_gates.tcl

# The router's search and repair also works on violations that A0 leaves,
# which on an unfinished A0 keeps every pass busy. A smaller number limits a
# trial run.
A1_ROUTE_ITERATIONS ?= 64

A1_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(BLOCK_DIR)/config.mk \
          WORK_HOME=$(WORK) FLOW_VARIANT=$(A1_VARIANT) NUM_CORES=$(NUM_CORES)

A1_SRAMS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
A1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(A1_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: a1-layout a1-check a1-synth a1-equiv signoff-a1 views-a1 antenna-gds-a1 scan-shift-a1 scan-report-a1

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Stamped on content like the flow stages. The stamp has a name of its own,
# because the A0 flow's stamps include an eco stage.
A1_ECO_INPUTS = $(addprefix $(A0_RESULTS)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.v) \
                $(addprefix $(BLOCK_DIR)/,eco_a1.tcl sram_diodes.tcl blockages.tcl) eco/a1_netlist.py

$(A1_STAMPS)/a1_eco.md5: FORCE | $(A0_RESULTS)/6_final.gds
	@mkdir -p $(A1_STAMPS)
	@md5sum $(A1_ECO_INPUTS) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1 eco inputs changed"; fi

# The gates are placed on A0 names, the spares are wired and only the
# touched nets are routed again. The flow's final report and GDS merge then
# run on the result as on any other variant.
$(A1_RESULTS)/6_final.gds: $(A1_STAMPS)/a1_eco.md5
	mkdir -p $(A1_RESULTS)
	rm -f $(A1_RESULTS)/6_1_fill.odb $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.* $(A1_RESULTS)/6_1_merged.gds
	python3 eco/a1_netlist.py gates $(A0_RESULTS)/1_2_yosys.v $(A0_RESULTS)/6_final.v $(A1_GATES) $(A1_LIBERTY)
	A0_RESULTS=$(A0_RESULTS) A1_GATES=$(A1_GATES) A1_ROUTE_ITERATIONS=$(A1_ROUTE_ITERATIONS) \
	  $(A1_ORFS) run RUN_SCRIPT=$(BLOCK_DIR)/eco_a1.tcl RUN_LOG_NAME_STEM=6_0_eco_a1
	test -f $(A1_RESULTS)/6_1_fill.odb
	$(A1_ORFS) do-6_report do-gds
	test -f $@
	cat $(A1_REPORTS)/6_0_a1_spares.rpt

a1-layout: $(A1_RESULTS)/6_final.gds

# Placement, fill, pins and grid equal to A0's, and no net rerouted that
# the ECO did not touch.
a1-check: $(A1_RESULTS)/6_final.gds
	python3 eco/a1_netlist.py compare $(A0_RESULTS)/6_final.def $(A1_RESULTS)/6_final.def \
	  $(A1_REPORTS)/6_0_a1_touched_nets.txt > $(A1_REPORTS)/6_0_a1_compare.txt; \
	  status=$$?; cat $(A1_REPORTS)/6_0_a1_compare.txt; exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and proofs
# ----------------------------------------------------------------------------
a1-synth: $(A1_RTL)
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(A1_VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(A1_RTL)"

# The written A1 netlist is proved equal to a synthesis of the patched RTL,
# with registers matched by name and the spare flop by the ECO's register map.
a1-equiv: $(A1_RESULTS)/6_final.gds a1-synth
	python3 eco/a1_netlist.py prove $(A1_RESULTS)/1_2_yosys.v $(A1_RESULTS)/6_final.v \
	  $(A1_REPORTS)/proof $(A1_RESULTS)/6_0_a1_registers.txt $(A1_LIBERTY)

# SIGNOFF_A1_FLAGS may add --record.
signoff-a1: $(A1_RESULTS)/6_final.gds a1-synth
	signoff run $(A1_CONFIG) -j $(NUM_CORES) --out build/signoff/a1 -v $(SIGNOFF_A1_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off views and scan shift of A1
# ----------------------------------------------------------------------------
views-a1: $(A1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(A1_RESULTS) VIEW_TAG=a1

antenna-gds-a1: $(A1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(A1_RESULTS)/6_final.gds ANTENNA_WORK=$(CHECKS)/antenna_gds_a1

# The spare flop that the change takes keeps its scan position.
scan-shift-a1: $(A1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(A1_RESULTS)/6_final.odb SCAN_WORK=$(CHECKS)/scan_shift_a1

scan-report-a1: $(A1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-report SCAN_REPORT_DB=$(A1_RESULTS)/6_final.odb SCAN_REPORT_WORK=$(CHECKS)/scan_report_a1
