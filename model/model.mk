# Queue manager models

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
RUMUR := rumur

# A run is name:model:overrides:expected. Overrides set model constants
# (NAME=VALUE, comma separated, - for none). Expected is pass, or the words
# (joined by _) of the error that a seeded fault must produce. Seeded faults run
# on one thread, because a parallel search may report a different first error.
MODEL_RUNS := \
  messages:queue_messages:-:pass \
  messages_deep:queue_messages:BANK_DEPTH=3,SEND_LIMIT=2:pass \
  pipeline:queue_pipeline:-:pass \
  pipeline_wide:queue_pipeline:BANKS=3,BANK_DEPTH=2,LINK_QUEUE_DEPTH=2:pass

MODEL_FAULT_RUNS := \
  fault_anchors_free:queue_messages:FAULT=FAULT_ANCHORS_FREE:free_bitmap_matches_ownership \
  fault_late_sample:queue_messages:FAULT=FAULT_LATE_LINKED_SAMPLE:link_read_before_it_was_written \
  fault_no_ready:queue_messages:BANK_DEPTH=3,SEND_LIMIT=2,FAULT=FAULT_NO_READY_AFTER_LIMIT:liveness_property \
  fault_small_banks:queue_pipeline:BANK_DEPTH=2:empty_core_has_credit \
  fault_credit_lag:queue_pipeline:FAULT=FAULT_CREDIT_LAG:link_write_queue_overflow \
  fault_no_exclusion:queue_pipeline:FAULT=FAULT_NO_BANK_EXCLUSION:written_and_read_in_one_cycle \
  fault_linked_after_stall:queue_pipeline:FAULT=FAULT_LINKED_AFTER_STALL:link_read_before_it_was_written \
  fault_no_forwarding:queue_pipeline:BANKS=3,BANK_DEPTH=2,LINK_QUEUE_DEPTH=2,FAULT=FAULT_NO_FORWARDING:buffer_linked_twice \
  fault_stale_candidate:queue_pipeline:BANKS=3,BANK_DEPTH=2,LINK_QUEUE_DEPTH=2,FAULT=FAULT_STALE_CANDIDATE:allocated_buffer_has_an_owner

model_comma := ,
model_field = $(word $(2),$(subst :, ,$(1)))
model_overrides = $(filter-out -,$(subst $(model_comma), ,$(1)))
model_key = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))

# Generate, compile and check one run
define model_run
$(MODEL_BUILD)/$(1).done: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating the verifier from $(2).m $(if $(call model_overrides,$(3)),with $(3))"
	@sed -e '' $(foreach o,$(call model_overrides,$(3)),-e 's/^  $(call model_key,$(o)) : .*;/  $(call model_key,$(o)) : $(call model_value,$(o));/') model/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(foreach o,$(call model_overrides,$(3)),grep -q '^  $(call model_key,$(o)) : $(call model_value,$(o));' $(MODEL_BUILD)/$(1).m || { echo "model $(1): constant $(call model_key,$(o)) not found"; exit 1; };) true
	@$(RUMUR) --quiet --threads $(if $(filter pass,$(4)),$(MODEL_THREADS),1) --deadlock-detection off --colour off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@echo "model $(1): compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(MODEL_TIME_LIMIT) s"
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	  summary=$$$$(grep -A2 '^State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$$$status -eq 124 ]; then \
	    echo "model $(1): FAILED, time limit reached"; exit 1; \
	  elif [ "$(4)" = pass ]; then \
	    if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	      echo "model $(1): FAILED (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; \
	      grep -A2 'error trace for\|violated\|not hit' $(MODEL_BUILD)/$(1).log | head -6; exit 1; \
	    fi; \
	    echo "model $(1): passed, $$$$summary"; \
	  else \
	    if [ $$$$status -eq 0 ] || ! grep -q "$(subst _, ,$(4))" $(MODEL_BUILD)/$(1).log; then \
	      echo "model $(1): FAILED, the seeded fault was not reported as: $(subst _, ,$(4))"; exit 1; \
	    fi; \
	    echo "model $(1): seeded fault caught ($(subst _, ,$(4)))"; \
	  fi
	@touch $$@
endef

$(foreach r,$(MODEL_RUNS) $(MODEL_FAULT_RUNS),$(eval $(call model_run,$(call model_field,$(r),1),$(call model_field,$(r),2),$(call model_field,$(r),3),$(call model_field,$(r),4))))

# Keep the runs in sequence under make -j, so that no more than MODEL_THREADS cores are used
MODEL_NAMES := $(foreach r,$(MODEL_RUNS) $(MODEL_FAULT_RUNS),$(call model_field,$(r),1))
MODEL_LATER := $(wordlist 2,$(words $(MODEL_NAMES)),$(MODEL_NAMES))
MODEL_EARLIER := $(wordlist 1,$(words $(MODEL_LATER)),$(MODEL_NAMES))
$(foreach p,$(join $(MODEL_LATER),$(addprefix :,$(MODEL_EARLIER))),$(eval $(MODEL_BUILD)/$(call model_field,$(p),1).done: | $(MODEL_BUILD)/$(call model_field,$(p),2).done))

.PHONY: model
model: $(foreach n,$(MODEL_NAMES),$(MODEL_BUILD)/$(n).done)
	@echo "model: all runs passed and every seeded fault was caught"
