# Model checking of the ordering rules (make model)

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 8
MODEL_CFLAGS ?= -O2 -mcx16

# One run per word: what it must give, run name, model, then constant
# settings over the model's own values, all joined by colons. "pass" means no
# error and no deadlock. A mutant names the message it must report instead
# (underscores for spaces), to show that the check behind it can fail. Mutants
# run on one thread, because with several the search order, and so the first
# error found, changes from run to run.
MODEL_RUNS := \
  pass:messages:messages \
  pass:pipeline-gap:pipeline \
  pass:pipeline-clear:pipeline:TIED=0:ENTRIES=1 \
  pass:pipeline-flow:pipeline:TIED=0:RESULTS=1:ENTRIES=1:BIN_STARTS=0 \
  pass:pipeline-window:pipeline:ENTRIES=5:BIN_STARTS=0:QUAD_TILES=1:RETURN_GAP=5 \
  pass:pipeline-function:pipeline:ENTRIES=3:BIN_STARTS=0:STATE_PACKETS=1:QUAD_TILES=1:RETURN_GAP=5 \
  quad_beyond_the_tag_window:mutant-lag:pipeline:ENTRIES=5:BIN_STARTS=0:QUAD_TILES=1:RETURN_GAP=5:LAG_EDGES=1 \
  tag_extension:mutant-gap:pipeline:RETURN_GAP=16 \
  bin_or_sequence_number_wrong:mutant-bin:pipeline:TIED=0:ENTRIES=1:RETURN_GAP=16 \
  clear_overtakes:mutant-clear:pipeline:TIED=0:ENTRIES=1:CLEAR_WAIT=2 \
  order_queue_overflows:mutant-free:pipeline:TIED=0:RESULTS=1:ENTRIES=1:BIN_STARTS=0:FREE_NEEDED=3 \
  wrong_function_state:mutant-direction:pipeline:ENTRIES=3:BIN_STARTS=0:STATE_PACKETS=1:QUAD_TILES=1:RETURN_GAP=5:DIRECTION_AT_T1=1 \
  interval_holds_the_visible_depth:mutant-window:messages:WINDOW_TO_SETTLE=false \
  return_settles_another_primitive:mutant-omit:messages:OMIT_RETURNS=true \
  visible:mutant-change:messages:CHANGE_TAG=0

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	check() { \
	  expect=$$(echo "$$1" | tr _ ' '); name=$$2; model=$$3; shift 3; \
	  src=$(MODEL_BUILD)/$$name.m; \
	  cp models/$$model.m $$src || return 1; \
	  for setting in "$$@"; do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$key: " $$src || { echo "model: $$name: $$model.m has no constant $$key"; return 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$src; \
	  done; \
	  threads=$(MODEL_THREADS); [ "$$expect" = pass ] || threads=1; \
	  rumur --quiet --threads $$threads --pack-state off --output $(MODEL_BUILD)/$$name.c $$src || return 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || return 1; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$expect" = pass ]; then eval "spent_$$model=\$$(( \$${spent_$$model:-0} + seconds ))"; fi; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log | tail -n 1); \
	  found=$$(grep -A 2 'error trace for' $(MODEL_BUILD)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, over $(MODEL_LIMIT) s"; return 1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	      echo "model: $$name passed, $$states states, $$seconds s"; \
	    else \
	      echo "model: $$name FAILED: $${found:-see $(MODEL_BUILD)/$$name.log}"; return 1; \
	    fi; \
	  elif [ $$status -ne 0 ] && echo "$$found" | grep -q "$$expect"; then \
	    echo "model: $$name failed as it must, $$states states, $$seconds s: $$found"; \
	  else \
	    echo "model: $$name FAILED, expected \"$$expect\": $${found:-no error found}"; return 1; \
	  fi; \
	}; \
	for run in $(MODEL_RUNS); do \
	  check $$(echo $$run | tr ':' ' ') || failed=1; \
	done; \
	for model in messages pipeline; do \
	  eval "spent=\$${spent_$$model:-0}"; \
	  echo "model: $$model.m runs took $$spent s"; \
	  if [ $$spent -gt $(MODEL_LIMIT) ]; then \
	    echo "model: $$model.m FAILED, over $(MODEL_LIMIT) s"; failed=1; \
	  fi; \
	done; \
	exit $$failed
