MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUN = MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) bash formal/murphi/run_model.sh $(MODEL_DIR)

# MODEL EDITS
model_enable = s/^  $(1) : false;/  $(1) : true;/
model_contexts_one := s/^  CONTEXTS : 2;/  CONTEXTS : 1;/
model_one_change := s/^  CHANGES : 2;/  CHANGES : 1;/
model_one_invalidation := s/^  INVALIDATIONS : 2;/  INVALIDATIONS : 1;/
model_without_coverage := /^-- COVERAGE/,/^-- PROGRESS/{/^-- PROGRESS/!d}
model_without_progress := /^-- PROGRESS/,$$d

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "rumur is missing (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt

# CORRECT MODELS
	@$(MODEL_RUN) messages ptw_messages pass ''
	@$(MODEL_RUN) pipeline ptw_pipeline pass '$(model_without_progress)'
	@$(MODEL_RUN) pipeline_progress ptw_pipeline pass '$(model_one_invalidation);$(model_without_coverage)'

# WRONG VARIANTS, MESSAGES
	@$(MODEL_RUN) messages_no_accept_restart ptw_messages 'no cache holds a removed translation' '$(call model_enable,BUG_NO_ACCEPT_RESTART)'
	@$(MODEL_RUN) messages_no_pate_sweep ptw_messages 'no cache holds a removed translation' '$(call model_enable,BUG_NO_PATE_SWEEP)'
	@$(MODEL_RUN) messages_skip_known_groups ptw_messages 'no match while the entry was present' '$(call model_enable,BUG_SKIP_KNOWN_GROUPS)'
	@$(MODEL_RUN) messages_no_late_reread ptw_messages 'no match while the entry was present' '$(call model_enable,BUG_NO_LATE_REREAD)'
	@$(MODEL_RUN) messages_no_way_reserve ptw_messages 'two fills never take one way' '$(call model_enable,BUG_NO_WAY_RESERVE)'
	@$(MODEL_RUN) messages_ack_before_drain ptw_messages 'removed translation delivered' '$(call model_enable,BUG_ACK_BEFORE_DRAIN)'
	@$(MODEL_RUN) messages_early_reissue ptw_messages 'read outstanding' '$(call model_enable,BUG_EARLY_REISSUE)'
	@$(MODEL_RUN) messages_ready_at_drain ptw_messages 'acknowledgement out of order' '$(call model_enable,BUG_READY_AT_DRAIN)'
	@$(MODEL_RUN) messages_restart_drops_merged ptw_messages 'every request is answered' '$(call model_enable,BUG_RESTART_DROPS_MERGED);$(model_one_change);$(model_without_coverage)'
	@$(MODEL_RUN) messages_hold_restart ptw_messages 'deadlock' '$(call model_enable,BUG_HOLD_RESTART)'

# WRONG VARIANTS, PIPELINE
	@$(MODEL_RUN) pipeline_no_squash ptw_pipeline 'merged twice or answered twice or returned twice' '$(call model_enable,BUG_NO_SQUASH);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_stale_merge_vector ptw_pipeline 'one context per key or another page' '$(call model_enable,BUG_STALE_MERGE_VECTOR);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_answer_before_merge ptw_pipeline 'every request is answered' '$(call model_enable,BUG_ANSWER_BEFORE_MERGE);$(model_one_invalidation);$(model_without_coverage)'
	@$(MODEL_RUN) pipeline_no_allocation_match ptw_pipeline 'removed translation delivered' '$(call model_enable,BUG_NO_ALLOCATION_MATCH);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_ack_at_sweep_issue ptw_pipeline 'removed translation' '$(call model_enable,BUG_ACK_AT_SWEEP_ISSUE);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_ack_before_drain ptw_pipeline 'removed translation delivered' '$(call model_enable,BUG_ACK_BEFORE_DRAIN);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_ready_at_sweep_end ptw_pipeline 'acknowledgement out of order' '$(call model_enable,BUG_READY_AT_SWEEP_END);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_no_context_reserve ptw_pipeline 'committed without a context' '$(call model_enable,BUG_NO_CONTEXT_RESERVE);$(model_contexts_one);$(model_without_progress)'
	@$(MODEL_RUN) pipeline_reservation_leak ptw_pipeline 'deadlock' '$(call model_enable,BUG_RESERVATION_LEAK);$(model_without_progress)'

	@cat $(MODEL_DIR)/summary.txt
	@! grep -q '^[a-z_]* *FAIL' $(MODEL_DIR)/summary.txt

# The verifier is Debian's rumur; make model-tools installs it.
.PHONY: model-tools
model-tools:
	apt-get update
	apt-get install -y rumur
