# Murphi models of the FIFO credit loop and the context pipeline (make model, outside CI)

# keep the including Makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../build/model
RUMUR := rumur
MODEL_CC := cc -std=c11 -O2 -mcx16

# rumur comes from the Debian package of the same name
$(MODEL_BUILD)/rumur.version:
	@mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) || { apt-get update && apt-get install -y rumur; }
	$(RUMUR) --version > $@

# One run: $(1) name, $(2) model, $(3) constants as NAME=value, $(4) text
# that the log must contain (extended regular expression), $(5) rumur
# options. A seeded fault passes when its check fails. Failing runs use one
# thread, so that the trace is a shortest one and the same on every run,
# except two deep ones that would take minutes. The counterexample runs
# also turn symmetry reduction off, so that the trace names the contexts
# as they are.
define model_run
MODEL_RUNS += $(MODEL_BUILD)/$(1).ok

$(MODEL_BUILD)/$(1).ok: $(MODEL_DIR)/murphi/$(2).m | $(MODEL_BUILD)/rumur.version
	sed -e '1s/$$$$/ ($(1))/' $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))) : .*;/  $(subst =, : ,$(setting));/') $$< > $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(subst =, : ,$(setting));' $(MODEL_BUILD)/$(1).m &&) true
	$(RUMUR) $(5) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	@grep -qE '$(4)' $(MODEL_BUILD)/$(1).log || { tail -n 40 $(MODEL_BUILD)/$(1).log; echo "$(1): expected '$(4)'"; exit 1; }
	@grep -E 'rror.* found|states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
	touch $$@
endef

# plan
$(eval $(call model_run,credit,credit,,No error found,--threads 4))
$(eval $(call model_run,context,context,,No error found,--threads 4))

# testbench counterexample: no write-back comparison, ports alternating 4-beat bursts
$(eval $(call model_run,context_no_compare,context,COMPARE=false TRAFFIC=1,packet state: beat applied to a stale copy,--threads 1 --symmetry-reduction off))
$(eval $(call model_run,context_no_compare_any,context,COMPARE=false,beat applied to a stale copy,--threads 1 --symmetry-reduction off))

# seeded faults, each caught by a check
$(eval $(call model_run,credit_v1_no_unreflected,credit,VARIANT=1,underflow: read of a beat never written,--threads 1))
$(eval $(call model_run,credit_v2_hold_keeps_reading,credit,VARIANT=2,beat out of order or lost,--threads 1))
$(eval $(call model_run,credit_v3_issued_pointer,credit,VARIANT=3,overflow: write over an unread beat,--threads 1))
$(eval $(call model_run,credit_v4_no_reset_done,credit,VARIANT=4,core uses a stale write pointer,--threads 1))
$(eval $(call model_run,credit_v5_sticky_arbiter,credit,VARIANT=5,ready port with data not granted,--threads 1))
$(eval $(call model_run,credit_v6_done_kept,credit,VARIANT=6,core uses a stale write pointer,--threads 1))
$(eval $(call model_run,credit_v7_grant_ignores_ready,credit,VARIANT=7,grant to a port in reset,--threads 1))
$(eval $(call model_run,credit_v8_no_countdown,credit,VARIANT=8,grant to a tile still issuing a burst,--threads 1))
$(eval $(call model_run,credit_v9_early_reflect,credit,VARIANT=9,arbiter credit below zero,--threads 1))
$(eval $(call model_run,credit_v10_unreflected_kept,credit,VARIANT=10,arbiter credit below zero,--threads 1))
$(eval $(call model_run,credit_v12_byte_edges_adjacent,credit,VARIANT=12,core uses a stale write pointer,--threads 1))
$(eval $(call model_run,context_v1_no_later_stage,context,VARIANT=1,packet state: beat applied to a stale copy,--threads 1))
$(eval $(call model_run,context_v3_reset_keeps_write,context,VARIANT=3,drained context differs,--threads 1))
$(eval $(call model_run,context_v4_read_undoes_replace,context,VARIANT=4,taken from a copy read as it was written,--threads 4))
$(eval $(call model_run,context_v5_valid_on_group_b,context,VARIANT=5,beat applied to a stale copy|drained context differs,--threads 4))
$(eval $(call model_run,context_v6_early_group_b,context,VARIANT=6,drained context differs,--threads 1))

# the wait bound is tight
$(eval $(call model_run,credit_wait_5,credit,WAIT_LIMIT=5,ready port with data not granted,--threads 1))

# simplifications that still pass
$(eval $(call model_run,credit_v11_done_second_stage,credit,VARIANT=11,No error found,--threads 4))
$(eval $(call model_run,context_v2_no_unretired_check,context,VARIANT=2,No error found,--threads 4))

.PHONY: model model-clean
model: $(MODEL_RUNS)

model-clean:
	rm -rf $(MODEL_BUILD)

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
