# MURPHI MODELS

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 3
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# $(1) name, $(2) model source, $(3) sed edits of its constants, $(4) rumur options,
# $(5) expected outcome: "No error found." or the message of the assertion that must fail
define model_run
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
	  if [ $$status -eq 124 ]; then echo "$(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ "$(5)" = "No error found." ]; then \
	    if [ $$status -eq 0 ] && grep -q "No error found." $(MODEL_BUILD)/$(1).log; then echo "$(1): PASS"; \
	    else echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	  else \
	    if [ $$status -eq 1 ] && grep -q "Assertion failed: .*$(5)" $(MODEL_BUILD)/$(1).log; then echo "$(1): PASS, fails as expected ($(5))"; \
	    else echo "$(1): FAIL, expected the assertion \"$(5)\", see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	  fi
endef

MESSAGES_OPTIONS := --deadlock-detection stuck --pack-state off
STOP_OPTIONS := --deadlock-detection off

.PHONY: model model-messages model-stale-acks model-stop model-throughput

model: model-messages model-stale-acks model-stop model-throughput

model-messages:
	$(call model_run,ivh_messages,model/ivh_messages.m,-e '',$(MESSAGES_OPTIONS),No error found.)

# Each run breaks one integration rule on a single stop, and the sync must complete too early.
model-stale-acks:
	$(call model_run,ivh_messages_stale_reset,model/ivh_messages.m,-e 's/^  STALE_ACKS: 0;/  STALE_ACKS: 1;/' -e 's/^  STOPS: 2;/  STOPS: 1;/',$(MESSAGES_OPTIONS),completion while an agent holds)
	$(call model_run,ivh_messages_stale_disable,model/ivh_messages.m,-e 's/^  STALE_ACKS: 0;/  STALE_ACKS: 2;/' -e 's/^  STOPS: 2;/  STOPS: 1;/',$(MESSAGES_OPTIONS),completion while an agent holds)
	$(call model_run,ivh_messages_stale_power,model/ivh_messages.m,-e 's/^  STALE_ACKS: 0;/  STALE_ACKS: 3;/' -e 's/^  STOPS: 2;/  STOPS: 1;/',$(MESSAGES_OPTIONS),completion while an agent holds)

model-stop:
	$(call model_run,ivh_stop,model/ivh_stop.m,-e '',$(STOP_OPTIONS),No error found.)

# Table depth is the agent queue depth plus TABLE_SLACK (4), and one entry less must stall.
model-throughput:
	$(call model_run,ivh_stop_throughput,model/ivh_stop.m,-e 's/^  THROUGHPUT: false;/  THROUGHPUT: true;/' -e 's/^  TABLE_DEPTH: 3;/  TABLE_DEPTH: 6;/',$(STOP_OPTIONS),No error found.)
	$(call model_run,ivh_stop_throughput_short,model/ivh_stop.m,-e 's/^  THROUGHPUT: false;/  THROUGHPUT: true;/' -e 's/^  TABLE_DEPTH: 3;/  TABLE_DEPTH: 5;/',$(STOP_OPTIONS),back-pressure at full rate)
