MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= /var/cache/fpc/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc

# Each run is a model and constant overrides, written NAME:MODEL:CONST=VALUE,...
MODEL_RUNS := \
  link_replay:link_replay: \
  link_replay_errors:link_replay:MAX_ERRORS=4 \
  link_outage:link_outage: \
  link_outage_errors:link_outage:MAX_ERRORS=2,MAX_OUTAGES=1 \
  bank_pipe_sequence:bank_pipe: \
  bank_pipe_sequence_any_read:bank_pipe:RDW_OLD=false \
  bank_pipe_table:bank_pipe:SEQUENCE_RUN=false,AGEING=false \
  bank_pipe_ageing:bank_pipe:SEQUENCE_RUN=false,STAMPS=1

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian's package rumur: apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; overrides=$${rest#*:}; \
	  cp $(MODEL_DIR)/$$source.m $(MODEL_BUILD)/$$name.m || exit 1; \
	  for setting in $$(echo $$overrides | tr ',' ' '); do \
	    const=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$const : " $(MODEL_BUILD)/$$name.m || { echo "$$name: no constant $$const"; exit 1; }; \
	    sed -i "s/^\(  $$const : \)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$$name.m; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log && [ -n "$$states" ]; then \
	    echo "PASS $$name: $$states, $$seconds s"; \
	  else \
	    echo "FAIL $$name: exit $$code after $$seconds s, see $(MODEL_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
