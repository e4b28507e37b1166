# Ordering models, run outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODELS := messages pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .passed,$(MODELS)))

$(MODEL_DIR)/%.passed: models/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*, log in $(MODEL_DIR)/$*.log"
	@status=0; timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	tail -8 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $* ran past five minutes"; exit 1; fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model $* found an error or did not finish"; exit 1; }
	@touch $@
