# ============================================================================
# compact.mk : targets of the compact derivative deming_lpm_compact
# ============================================================================

COMPACT_BLOCK  := deming_lpm_compact
COMPACT_CONFIG := signoff/deming_lpm_compact.toml
COMPACT        = $(MAKE) --no-print-directory BLOCK=$(COMPACT_BLOCK) VERILOG_FILES="$(A1_RTL)"

# The derivative is synthesized from stepping A1's RTL.
ifeq ($(BLOCK),$(COMPACT_BLOCK))
$(STAMPS)/synth.md5: $(A1_RTL)
endif

# Any flow, report or check target of the derivative: compact-route-global,
# compact-check-floorplan, compact-picture and so on.
compact-%: $(A1_RTL)
	$(COMPACT) $*

# ----------------------------------------------------------------------------
# Random power-up states on stepping A1's RTL
# ----------------------------------------------------------------------------
# The derivative's function is A1's. A0's design file lists all four reset
# runs, and the A1 define selects A1's behaviour in the bench.
.PHONY: random-start-a1

random-start-a1: $(A1_RTL)
	bash tb/random_start.sh --rtl $(A1_DIR)/rtl --design design.json --define STEPPING_A1 \
	  --work build/tb/random_start_a1 --seeds $(RANDOM_START_SEEDS) --jobs $(RANDOM_START_JOBS) --only '$(RANDOM_START_RUNS)'

# ----------------------------------------------------------------------------
# Sign-off of the derivative
# ----------------------------------------------------------------------------
# Its checks keep their work folders apart from A0's, which run beside them.
ifeq ($(BLOCK),$(COMPACT_BLOCK))
CHECKS := $(CURDIR)/build/compact/checks
endif

.PHONY: signoff-compact
signoff-compact: $(A1_RTL)
	@mkdir -p build/signoff; failed=""; \
	$(COMPACT) views || failed="$$failed views"; \
	{ signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) -v $(SIGNOFF_FLAGS) > $(SIGNOFF_COMPACT_LOG) 2>&1; \
	  echo $$? > $(SIGNOFF_COMPACT_LOG).rc; } & \
	for check in check-floorplan-final scan-shift xprop report-clock report-stages antenna-gds; do \
	  $(COMPACT) $$check SCAN_DB=build/compact/results/ihp-sg13g2/$(COMPACT_BLOCK)/base/6_final.odb \
	    || failed="$$failed $$check"; \
	done; \
	wait; cat $(SIGNOFF_COMPACT_LOG); \
	[ "$$(cat $(SIGNOFF_COMPACT_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	$(COMPACT) report-signoff-paths || failed="$$failed report-signoff-paths"; \
	if [ -n "$$failed" ]; then echo "make signoff-compact: failed:$$failed"; \
	else echo "make signoff-compact: the project's own checks passed"; fi; \
	verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_COMPACT_LOG) | tail -1); \
	echo "make signoff-compact: $${verdict:-no verdict in $(SIGNOFF_COMPACT_LOG)}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed verdict";; esac; \
	[ -z "$$failed" ]
