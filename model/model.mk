# Murphi models of the migration protocol and the bank pipeline (rumur)

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

MIGRATION_MODEL := model/migration.m
PIPELINE_MODEL := model/bank_pipeline.m

# The message model has a rest rule for drained states, so a state with no
# rule left is a deadlock. The pipeline model fires one rule a clock cycle,
# so there a state that no input can change is the deadlock.
MIGRATION_FLAGS := --deadlock-detection stuck
PIPELINE_FLAGS := --deadlock-detection stuttering

# Failures that each removed rule may show first
OWNERSHIP_ERRORS := write lands in the old frame after its line was granted|copy reads the line before an older write lands|request reaches a freed frame|read returns stale data
MAPPING_ERRORS := cached mapping points at a frame of its page|request reaches a freed frame|request reaches a frame of another page|read returns stale data
ORDER_ERRORS := request leaves the bank ahead of an older request to its page|read returns stale data
COUNT_ERRORS := counters equal the requests sent to egress in this epoch
COMMAND_ERRORS := bad command accepted|bad or stale command was accepted

# sed expression that sets a constant of a model
model_const = -e 's/^\(  $(1):\).*;/\1 $(2);/'

# $(call model_check,run name,model,rumur flags,sed expressions,expected errors)
# With no expected errors the run must finish without error. Otherwise it must
# stop with a counterexample that names one of the expected errors (an
# extended regular expression), because with several threads the search may
# reach a different case of the same fault first.
define model_check
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(4) $(2) > $(MODEL_DIR)/$(1).m
	rumur --threads $(MODEL_THREADS) --colour off $(3) $(MODEL_DIR)/$(1).m --output $(MODEL_DIR)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1)
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//' || true); \
	echo "$(1): exit $$status after $$seconds s, $$states"; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z '$(5)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): PASS"; \
	else \
	  if [ $$status -eq 0 ]; then \
	    echo "$(1): FAIL, passed but a counterexample was expected"; exit 1; \
	  fi; \
	  if ! grep -qE '$(5)' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): FAIL, stopped without the expected counterexample"; exit 1; \
	  fi; \
	  echo "$(1): counterexample as expected, trace in $(MODEL_DIR)/$(1).log"; \
	fi
endef

.PHONY: model model-migration model-migration-liveness model-bank-pipeline
.PHONY: model-dr2 model-counterexamples

model: model-migration model-migration-liveness model-bank-pipeline

model-migration:
	$(call model_check,migration,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),,)

# Liveness is proved on the same model without resets and bad commands
model-migration-liveness:
	$(call model_check,migration_liveness,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,RESETS,0) $(call model_const,BAD_COMMANDS,0) $(call model_const,CHECK_LIVENESS,true),)

model-bank-pipeline:
	$(call model_check,bank_pipeline,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),,)

# Both parts of the fix for a grant ahead of an older write switched off
model-dr2:
	$(call model_check,migration_dr2,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,FIXED_DR2_SNAPSHOT,false) $(call model_const,FIXED_DR2_WAIT,false),$(OWNERSHIP_ERRORS))

# Each rule that the models depend on, removed one at a time
model-counterexamples: model-dr2
	$(call model_check,migration_no_snapshot,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,FIXED_DR2_SNAPSHOT,false),$(OWNERSHIP_ERRORS))
	$(call model_check,migration_no_grant_wait,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,FIXED_DR2_WAIT,false),$(OWNERSHIP_ERRORS))
	$(call model_check,migration_no_install_compare,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,FIXED_DR3,false),$(MAPPING_ERRORS))
	$(call model_check,migration_no_update_drain,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,UPDATE_DRAIN,false),$(MAPPING_ERRORS))
	$(call model_check,migration_no_fill_page_check,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,FILL_PAGE_CHECK,false),$(MAPPING_ERRORS))
	$(call model_check,migration_stale_fill,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,STALE_FILL_CURRENT,false),$(MAPPING_ERRORS))
	$(call model_check,migration_no_commit_hold,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,HOLD_UNTIL_PRESENTED,false) $(call model_const,RESETS,0) $(call model_const,BAD_COMMANDS,0),$(MAPPING_ERRORS))
	$(call model_check,migration_no_commit_hold_post,$(MIGRATION_MODEL),$(MIGRATION_FLAGS),$(call model_const,HOLD_UNTIL_PRESENTED,false) $(call model_const,RESETS,0) $(call model_const,ACCESSES,0),$(COMMAND_ERRORS))
	$(call model_check,bank_pipeline_grant_delay_2,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,GRANT_DELAY,2),$(OWNERSHIP_ERRORS))
	$(call model_check,bank_pipeline_snapshot_delay_4,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,SNAPSHOT_DELAY,4),$(OWNERSHIP_ERRORS))
	$(call model_check,bank_pipeline_no_replay_bypass,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,REPLAY_BYPASS,false),$(ORDER_ERRORS))
	$(call model_check,bank_pipeline_no_epoch_check,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,EPOCH_CHECK,false),$(COUNT_ERRORS))
	$(call model_check,bank_pipeline_count_parked,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,COUNT_WHEN_SENT,false),$(COUNT_ERRORS))
	$(call model_check,bank_pipeline_write_beats_mark,$(PIPELINE_MODEL),$(PIPELINE_FLAGS),$(call model_const,MARK_WINS,false),$(COUNT_ERRORS))
