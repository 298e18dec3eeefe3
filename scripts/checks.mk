# ============================================================================
# checks.mk : scan shift, reset X and GDS antenna checks
# ============================================================================

CHECKS        := $(CURDIR)/build/checks
SCAN_DB       ?= $(RESULTS)/3_place.odb
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
SCAN_CUT      ?= 3
SCAN_WORK     ?= $(CHECKS)/scan_shift

.PHONY: scan-shift scan-shift-bad scan-report xprop xprop-bad antenna-gds antenna-gds-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Scan netlist of a database into a folder: $(call scan_netlist,db,folder)
scan_netlist = rm -f $(2)/deming_lpm.v; \
  SCAN_DB=$(1) SCAN_NETLIST=$(2)/deming_lpm.v \
  openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $(2)/write_verilog.log 2>&1

scan-shift: $(SCAN_DB)
	python3 scripts/scan_shift.py --db $(SCAN_DB) --work $(SCAN_WORK)

# The cut chain must fail by trace and by shift, and the other seven must
# still shift, so that the failure is the cut's own.
scan-shift-bad: $(SCAN_DB)
	mkdir -p $(CHECKS)/scan_cut
	$(call scan_netlist,$(SCAN_DB),$(CHECKS)/scan_cut)
	python3 tests/cases/scan_cut/cut.py $(CHECKS)/scan_cut/deming_lpm.v $(CHECKS)/scan_cut/cut.v $(SCAN_CUT)
	if python3 scripts/scan_shift.py --netlist $(CHECKS)/scan_cut/cut.v --work $(CHECKS)/scan_cut \
	    > $(CHECKS)/scan_cut/scan_shift.log; then \
	  cat $(CHECKS)/scan_cut/scan_shift.log; echo "scan-shift-bad: FAIL, the cut chain passed"; exit 1; fi
	cat $(CHECKS)/scan_cut/scan_shift.log
	while read -r line; do \
	  grep -qF "$$line" $(CHECKS)/scan_cut/scan_shift.log || { echo "scan-shift-bad: FAIL, missing '$$line'"; exit 1; }; \
	done < tests/cases/scan_cut/expected.txt
	if grep -E '^FAIL chain [0-9]+: (walking|.*pseudo-random|shifted length)' $(CHECKS)/scan_cut/scan_shift.log \
	    | grep -v '^FAIL chain $(SCAN_CUT):'; then \
	  echo "scan-shift-bad: FAIL, chains other than $(SCAN_CUT) failed to shift"; exit 1; fi
	@echo "scan-shift-bad: PASS, the check failed on chain $(SCAN_CUT) cut at scan_in[$(SCAN_CUT)]"

# Registers at the macro pins by chain, for the test program
SCAN_REPORT_DB   ?= $(RESULTS)/6_final.odb
SCAN_REPORT_WORK ?= $(CHECKS)/scan_report

scan-report: $(SCAN_REPORT_DB)
	mkdir -p $(SCAN_REPORT_WORK)
	$(call scan_netlist,$(SCAN_REPORT_DB),$(SCAN_REPORT_WORK))
	python3 scripts/scan_report.py $(SCAN_REPORT_WORK)/deming_lpm.v

# ----------------------------------------------------------------------------
# Reset X propagation
# ----------------------------------------------------------------------------
xprop: $(RESULTS)/1_synth.odb
	python3 scripts/xprop.py --netlist $(SYNTH_NETLIST) --work $(CHECKS)/xprop

# The key queue keeps X in its occupancy without its reset, and key_ready
# follows it once the core reset is released.
xprop-bad: $(RESULTS)/1_synth.odb
	mkdir -p $(CHECKS)/xprop_bad
	python3 tests/cases/xprop_bad/unreset.py $(SYNTH_NETLIST) $(CHECKS)/xprop_bad/unreset.v u_key_queue
	if python3 scripts/xprop.py --netlist $(CHECKS)/xprop_bad/unreset.v --work $(CHECKS)/xprop_bad \
	    > $(CHECKS)/xprop_bad/xprop.log; then \
	  cat $(CHECKS)/xprop_bad/xprop.log; echo "xprop-bad: FAIL, the netlist without the queue's reset passed"; exit 1; fi
	cat $(CHECKS)/xprop_bad/xprop.log
	while read -r line; do \
	  grep -qF "$$line" $(CHECKS)/xprop_bad/xprop.log || { echo "xprop-bad: FAIL, missing '$$line'"; exit 1; }; \
	done < tests/cases/xprop_bad/expected.txt
	@echo "xprop-bad: PASS, the check failed on the netlist without the queue's reset"

# ----------------------------------------------------------------------------
# Antennas in the GDS
# ----------------------------------------------------------------------------
# The kit's antenna deck over the whole GDS, SRAM contents included, with a
# diode counted only from the layer that joins it to the gate.
ANTENNA_GDS     ?= $(RESULTS)/6_final.gds
ANTENNA_WORK    ?= $(CHECKS)/antenna_gds
ANTENNA_THREADS ?= 4
ANTENNA_CHECK    = python3 scripts/antenna_gds.py --threads $(ANTENNA_THREADS)

antenna-gds: $(ANTENNA_GDS)
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --work $(ANTENNA_WORK)

# The final GDS without its diodes must fail.
antenna-gds-bad: $(ANTENNA_GDS)
	mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON_EXE) tests/cases/antenna_bad/remove_diodes.py $(ANTENNA_GDS) $(CHECKS)/antenna_bad/no_diodes.gds
	if $(ANTENNA_CHECK) --gds $(CHECKS)/antenna_bad/no_diodes.gds --work $(CHECKS)/antenna_bad \
	    > $(CHECKS)/antenna_bad/antenna_gds.log; then \
	  cat $(CHECKS)/antenna_bad/antenna_gds.log; echo "antenna-gds-bad: FAIL, the GDS without diodes passed"; exit 1; fi
	cat $(CHECKS)/antenna_bad/antenna_gds.log
	grep -q '^antenna-gds: Ant.b_Metal[0-9]: [0-9]* markers' $(CHECKS)/antenna_bad/antenna_gds.log || \
	  { echo "antenna-gds-bad: FAIL, no cumulative metal marker"; exit 1; }
	@echo "antenna-gds-bad: PASS, the GDS without diodes failed"
