# ============================================================================
# Makefile : reference model, cases and Murphi models
# ============================================================================

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(MODEL_DIR)/..)
BUILD     := $(ROOT)/build/model
CASES     := $(ROOT)/tests/cases
SEED      := 1
TIME_CAP  := 300

PYTHON    ?= python3
RUMUR     ?= rumur
CC        := cc
CFLAGS    := -O2 -mcx16

.PHONY: model selftest cases murphi handshake pipeline broken tools clean

model: selftest murphi broken

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

selftest:
	$(PYTHON) $(MODEL_DIR)/test_lpm_model.py

cases:
	cd $(ROOT) && $(PYTHON) model/lpm_model.py basic workload a1 --seed $(SEED) --out tests/cases

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

tools:
	@command -v $(RUMUR) >/dev/null || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "FAIL: no C compiler"; exit 1; }
	@mkdir -p $(BUILD)

# $(1) name, $(2) source, $(3) sed expression making the variant
define verifier
$(BUILD)/$(1): $(2) | tools
	sed '$(3)' $(2) > $(BUILD)/$(1).m
	$(RUMUR) --quiet $(BUILD)/$(1).m --output $(BUILD)/$(1).c
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A verifier that finds no error, ends within the time cap and reports its
# state count passes.
define expect_pass
	@echo "== $(1)"
	@timeout $(TIME_CAP) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$(1).log | grep states; \
	if [ $$status -ne 0 ]; then echo "FAIL: $(1) exit $$status, see $(BUILD)/$(1).log"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$(1).log || { echo "FAIL: $(1) gave no verdict"; exit 1; }
endef

# A broken variant passes only when the verifier stops on the expected error.
define expect_fail
	@echo "== $(1) (must fail: $(2))"
	@timeout $(TIME_CAP) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: $(1) exit $$status, expected an error trace"; exit 1; fi; \
	grep -q "$(2)" $(BUILD)/$(1).log || { echo "FAIL: $(1) failed on another error, see $(BUILD)/$(1).log"; exit 1; }; \
	echo "failed as expected"
endef

set_const = s/^\(  $(1) *: \)[a-z0-9]*;/\1$(2);/

$(eval $(call verifier,handshake,$(MODEL_DIR)/handshake.m,))
$(eval $(call verifier,pipeline,$(MODEL_DIR)/pipeline.m,))

# broken variants
$(eval $(call verifier,handshake_short_reset,$(MODEL_DIR)/handshake.m,$(call set_const,APB_RESET_MIN,2)))
$(eval $(call verifier,handshake_no_ack_wait,$(MODEL_DIR)/handshake.m,$(call set_const,WAIT_ACK_LOW,false);$(call set_const,APB_RESET_MIN,3)))
$(eval $(call verifier,handshake_no_quiet,$(MODEL_DIR)/handshake.m,$(call set_const,ABORT_QUIET,0)))
$(eval $(call verifier,handshake_no_rearm,$(MODEL_DIR)/handshake.m,$(call set_const,CORE_REARM,false)))
$(eval $(call verifier,handshake_core_reset,$(MODEL_DIR)/handshake.m,$(call set_const,CORE_RESET_MIN,3)))
$(eval $(call verifier,pipeline_no_reservation,$(MODEL_DIR)/pipeline.m,$(call set_const,RESERVATION,false)))
$(eval $(call verifier,pipeline_no_force,$(MODEL_DIR)/pipeline.m,$(call set_const,FORCE_RULE,false)))

handshake: $(BUILD)/handshake
	$(call expect_pass,handshake)

pipeline: $(BUILD)/pipeline
	$(call expect_pass,pipeline)

murphi: handshake pipeline

BROKEN := handshake_short_reset handshake_no_ack_wait handshake_no_quiet handshake_no_rearm \
          handshake_core_reset pipeline_no_reservation pipeline_no_force

broken: $(addprefix $(BUILD)/,$(BROKEN))
	$(call expect_fail,handshake_short_reset,command completed without being applied exactly once)
	$(call expect_fail,handshake_no_ack_wait,command completed without being applied exactly once)
	$(call expect_fail,handshake_no_quiet,command completed without being applied exactly once)
	$(call expect_fail,handshake_no_rearm,command applied twice)
	$(call expect_fail,handshake_core_reset,every command completes)
	$(call expect_fail,pipeline_no_reservation,queue write while the queue is full)
	$(call expect_fail,pipeline_no_force,command starved)

clean:
	rm -rf $(BUILD)
