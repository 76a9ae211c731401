# hazard protocol models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# run name, model, constant overrides, deadlock detection, expected result
# (pass, or a text of the error that the run must report)
define model_check
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "$(1): $(RUMUR) not found"; exit 1; }
	@sed -e '' $(foreach kv,$(3),-e 's/^  $(word 1,$(subst =, ,$(kv))): .*;/  $(word 1,$(subst =, ,$(kv))): $(word 2,$(subst =, ,$(kv)));/') \
	  model/$(2).m > $(MODEL_DIR)/$(1).m
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//'); \
	  if [ "$(5)" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	      echo "$(1): pass, $$summary"; \
	    else \
	      echo "$(1): FAIL (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	    fi; \
	  else \
	    if [ $$status -ne 0 ] && grep -qF '$(5)' $(MODEL_DIR)/$(1).log; then \
	      echo "$(1): fails as expected ($(5)), $$summary"; \
	    else \
	      echo "$(1): FAIL, expected '$(5)' (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	    fi; \
	  fi
endef

PIPELINE_SMALL := MAX_LIVE=2 CHECK_LIVENESS=true CHECK_COVERS=false

.PHONY: model model-tools model-pipeline model-messages
model: model-tools
	$(MAKE) --no-print-directory model-pipeline model-messages

# the checker comes from the distribution's package
model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

model-pipeline:
	$(call model_check,pipeline,rf_pipeline,,stuttering,pass)
	$(call model_check,pipeline_one_bank,rf_pipeline,BANKS=1,stuttering,pass)
	$(call model_check,pipeline_masks,rf_pipeline,MASK_SET=15 MAX_LIVE=2 CHECK_COVERS=false,stuttering,pass)
	$(call model_check,pipeline_sources,rf_pipeline,SLOTS=2 SOURCE1_RANGE=3 MAX_LIVE=2 CHECK_COVERS=false,stuttering,pass)
	$(call model_check,pipeline_warps,rf_pipeline,WARPS=2 COMPONENTS=4 MAX_LIVE=2 CHECK_COVERS=false,stuttering,pass)
	$(call model_check,pipeline_liveness,rf_pipeline,$(PIPELINE_SMALL),stuttering,pass)
	$(call model_check,pipeline_late_flag,rf_pipeline,LATE_BLOCK=true CHECK_COVERS=false,stuttering,pass)
	$(call model_check,pipeline_no_war_stall,rf_pipeline,MUTATION=1 CHECK_COVERS=false,stuttering,pass)
	$(call model_check,pipeline_waw_early,rf_pipeline,$(PIPELINE_SMALL) WAW_SEES_CLEAR=true,stuttering,data: bank lane differs)
	$(call model_check,pipeline_no_hold_waw,rf_pipeline,$(PIPELINE_SMALL) MUTATION=5,stuttering,data: bank lane differs)
	$(call model_check,pipeline_no_stage_wait,rf_pipeline,$(PIPELINE_SMALL) MUTATION=2,stuttering,data: bank lane differs)
	$(call model_check,pipeline_no_hold_wait,rf_pipeline,$(PIPELINE_SMALL) MUTATION=6,stuttering,data: bank lane differs)
	$(call model_check,pipeline_late_unheld,rf_pipeline,$(PIPELINE_SMALL) LATE_BLOCK=true MUTATION=7,stuttering,data: bank lane differs)
	$(call model_check,pipeline_clear_unseen,rf_pipeline,$(PIPELINE_SMALL) MUTATION=3,stuttering,deadlock)
	$(call model_check,pipeline_own_set,rf_pipeline,$(PIPELINE_SMALL) MUTATION=4,stuttering,deadlock)

MESSAGES_CONFIG := WARPS=2 CONFIGS=2 CHECK_LIVENESS=false

model-messages:
	$(call model_check,messages,rf_messages,,off,pass)
	$(call model_check,messages_split_handoff,rf_messages,ATOMIC_HANDOFF=false,off,data: bank lane differs)
	$(call model_check,messages_split_alloc,rf_messages,ATOMIC_ALLOC=false,off,liveness property)
	$(call model_check,messages_config,rf_messages,$(MESSAGES_CONFIG),off,pass)
	$(call model_check,messages_config_liveness,rf_messages,WARPS=2 CONFIGS=2 OPERATIONS=3 CHECK_COVERS=false,off,pass)
	$(call model_check,messages_config_no_hold_wait,rf_messages,$(MESSAGES_CONFIG) WAIT_HOLD=false,off,pass)
	$(call model_check,messages_config_no_write_wait,rf_messages,$(MESSAGES_CONFIG) WAIT_WRITES=false,off,configuration: a port register maps)
