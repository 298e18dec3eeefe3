# ============================================================================
# memory_test.mk : march test of the nine tables over APB
# ============================================================================

MEMORY_TEST_WORK ?= $(CURDIR)/build/checks/memory_test
MEMORY_TEST_JOBS ?= 4

.PHONY: memory-test memory-test-bad memory-test-a1

# ----------------------------------------------------------------------------
# Fault-free tables
# ----------------------------------------------------------------------------
memory-test:
	python3 scripts/memory_test.py --work $(MEMORY_TEST_WORK) --jobs $(MEMORY_TEST_JOBS)

# ----------------------------------------------------------------------------
# Injected faults
# ----------------------------------------------------------------------------
# Each case of tests/cases/memory_faults must fail with exactly its own
# report lines. Both targets share one build.
memory-test-bad:
	python3 scripts/memory_test.py --work $(MEMORY_TEST_WORK) --jobs $(MEMORY_TEST_JOBS) --faults

# ----------------------------------------------------------------------------
# Stepping A1
# ----------------------------------------------------------------------------
# A1 shares A0's update engine and tables, so the same march runs on its
# patched RTL, outside CI.
memory-test-a1: $(A1_RTL)
	python3 scripts/memory_test.py --rtl $(A1_DIR)/rtl --work $(MEMORY_TEST_WORK)_a1 --jobs $(MEMORY_TEST_JOBS)
