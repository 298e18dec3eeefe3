# ============================================================================
# label_range.mk : label table range check at the ports
# ============================================================================

LABEL_RANGE_WORK ?= $(CURDIR)/build/checks/label_range
LABEL_RANGE_JOBS ?= 4
LABEL_RANGE_BAD  := tests/cases/label_range_bad

.PHONY: label-range label-range-bad

# ----------------------------------------------------------------------------
# Fault-free RTL
# ----------------------------------------------------------------------------
label-range:
	python3 scripts/label_range.py --work $(LABEL_RANGE_WORK)/good --jobs $(LABEL_RANGE_JOBS)

# ----------------------------------------------------------------------------
# Range check without the borrow
# ----------------------------------------------------------------------------
# Labels up to 511 below a base near 0xFFFFF must reach the table on the
# mutated copy, and the run must end with the bench's own count of failed
# labels, so that a build error or an abort never passes.
label-range-bad:
	python3 $(LABEL_RANGE_BAD)/borrow.py rtl $(LABEL_RANGE_WORK)/bad/rtl
	python3 scripts/label_range.py --rtl $(LABEL_RANGE_WORK)/bad/rtl --work $(LABEL_RANGE_WORK)/bad \
	  --jobs $(LABEL_RANGE_JOBS) --expected $(LABEL_RANGE_BAD)/expected.txt
