# -----------------------------------------------------------------------------
# model.mk
# Murphi protocol model checks
# -----------------------------------------------------------------------------

THREADS   ?= 4
MODEL_OUT := build/model
RUMUR     := rumur
MODEL_CC  := cc -O2 -mcx16

.PHONY: model model-eco1

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run is a model file with some constants rewritten. A run named in
# MODEL_FAILURES has a rule switched off and must stop on an error, and every
# other run must end with no error.
MODEL_RUNS := messages messages_resets messages_no_cancel messages_one_home_no_cancel \
              messages_resets_drop_writes pipe pipe_no_masking pipe_lowest_first

MODEL_FAILURES  := messages_no_cancel messages_one_home_no_cancel messages_resets_drop_writes \
                   pipe_no_masking pipe_lowest_first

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
pipe_lowest_first_SOURCE           := murphi/iob_tracker_pipe.m
pipe_lowest_first_CONSTANTS        := OLDEST_FIRST=false

# -----------------------------------------------------------------------------
# ECO revision
# -----------------------------------------------------------------------------

# The Relaxed Ordering change runs on the message model with its patch
# applied. RO_START and RO_WRITES set RO_ENABLE at the start and how often a
# configuration write may flip it. RO_HAZARD and RO_WAITED switch off the
# same-line wait of a relaxed write and the wait of younger writes for it,
# and CANCEL_RULE off takes the cancel away from every write, not only from
# relaxed ones.
ECO1_MODEL := $(MODEL_OUT)/eco1/iob_messages.m

ECO1_RUNS := eco1_messages eco1_messages_resets eco1_messages_switch_on eco1_messages_three \
             eco1_messages_no_hazard eco1_messages_not_waited eco1_messages_no_cancel

MODEL_RUNS     += $(ECO1_RUNS)
MODEL_FAILURES += eco1_messages_no_hazard eco1_messages_not_waited eco1_messages_no_cancel

eco1_messages_SOURCE               := $(ECO1_MODEL)
eco1_messages_CONSTANTS            :=
eco1_messages_resets_SOURCE        := $(ECO1_MODEL)
eco1_messages_resets_CONSTANTS     := REQUESTERS=1 REQUESTS=3 LINES=3 CORE_RESETS=1 PCIE_RESETS=1 \
                                      RO_WRITES=1
eco1_messages_switch_on_SOURCE     := $(ECO1_MODEL)
eco1_messages_switch_on_CONSTANTS  := REQUESTERS=1 REQUESTS=3 LINES=3 RO_START=false RO_WRITES=1
eco1_messages_three_SOURCE         := $(ECO1_MODEL)
eco1_messages_three_CONSTANTS      := REQUESTERS=1 HOMES=1 ENTRIES=3 REQUESTS=3 LINES=3
eco1_messages_no_hazard_SOURCE     := $(ECO1_MODEL)
eco1_messages_no_hazard_CONSTANTS  := REQUESTERS=1 REQUESTS=3 LINES=3 RO_HAZARD=false
eco1_messages_not_waited_SOURCE    := $(ECO1_MODEL)
eco1_messages_not_waited_CONSTANTS := REQUESTERS=1 REQUESTS=3 LINES=3 RO_WAITED=false
eco1_messages_no_cancel_SOURCE     := $(ECO1_MODEL)
eco1_messages_no_cancel_CONSTANTS  := REQUESTERS=1 REQUESTS=3 LINES=3 CANCEL_RULE=false

$(ECO1_MODEL): murphi/iob_messages.m eco/eco1_model.patch
	@mkdir -p $(dir $@)
	patch -s -r $@.rej -o $@.tmp murphi/iob_messages.m eco/eco1_model.patch
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Generate, compile and run
# -----------------------------------------------------------------------------

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^

model-eco1: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(ECO1_RUNS)))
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
	$(abspath $<) > $(MODEL_OUT)/$*.log 2>&1; \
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
