# -----------------------------------------------------------------------------
# model.mk
# Murphi protocol model checks
# -----------------------------------------------------------------------------

THREADS   ?= 4
MODEL_OUT := build/model
RUMUR     := rumur
MODEL_CC  := cc -O2 -mcx16

.PHONY: model

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run is a model file with some constants rewritten. A run named in
# MODEL_FAILURES has a rule switched off and must stop on an error, and every
# other run must end with no error.
MODEL_RUNS := messages messages_resets messages_no_cancel messages_one_home_no_cancel \
              messages_resets_drop_writes pipe pipe_no_masking

MODEL_FAILURES  := messages_no_cancel messages_one_home_no_cancel messages_resets_drop_writes \
                   pipe_no_masking

messages_SOURCE                    := murphi/iob_messages.m
messages_CONSTANTS                 :=
messages_resets_SOURCE             := murphi/iob_messages.m
messages_resets_CONSTANTS          := REQUESTERS=1 REQUESTS=3 LINES=3 CORE_RESETS=1 PCIE_RESETS=1
messages_no_cancel_SOURCE          := murphi/iob_messages.m
messages_no_cancel_CONSTANTS       := CANCEL_RULE=false
messages_one_home_no_cancel_SOURCE := murphi/iob_messages.m
messages_one_home_no_cancel_CONSTANTS := REQUESTERS=1 REQUESTS=3 LINES=3 CANCEL_RULE=false
messages_resets_drop_writes_SOURCE := murphi/iob_messages.m
messages_resets_drop_writes_CONSTANTS := REQUESTERS=1 REQUESTS=3 LINES=3 CORE_RESETS=1 PCIE_RESETS=1 \
                                         DRAIN_RULE=false
pipe_SOURCE                        := murphi/iob_tracker_pipe.m
pipe_CONSTANTS                     :=
pipe_no_masking_SOURCE             := murphi/iob_tracker_pipe.m
pipe_no_masking_CONSTANTS          := RETIRE_MASKING=false

# -----------------------------------------------------------------------------
# Generate, compile and run
# -----------------------------------------------------------------------------

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^

$(foreach run,$(MODEL_RUNS),$(eval $(MODEL_OUT)/$(run).m: $($(run)_SOURCE)))

$(MODEL_OUT)/%.m: murphi/model.mk
	@mkdir -p $(MODEL_OUT)
	cp $($*_SOURCE) $@
	for setting in $($*_CONSTANTS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name *:" $@ || { echo "$$name is not a constant of $($*_SOURCE)"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $@; \
	done

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(MODEL_OUT)/%.check: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.check
	start=$$(date +%s); \
	./$< > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.log | tail -1); \
	if echo " $(MODEL_FAILURES) " | grep -q " $* "; then \
	  if [ $$status -ne 0 ] && grep -q 'error trace' $(MODEL_OUT)/$*.log; then \
	    echo "$*: fails as expected ($$(grep -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*//')), $$states, $$seconds s" > $@; \
	  else \
	    echo "$*: expected failure not found, see $(MODEL_OUT)/$*.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "$*: pass, $$states, $$seconds s" > $@; \
	  else \
	    echo "$*: FAIL, see $(MODEL_OUT)/$*.log"; exit 1; \
	  fi; \
	fi

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.check
