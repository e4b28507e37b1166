# Figures for the integration notes, included by the Makefile

.PHONY: clock-insertion

# Final layouts of both levels, and the commit they were built from. The
# top is the one handed off, with its metal-only ECO.
INSERTION_BUILD ?= $(BUILD)
INSERTION_TOP ?= $(INSERTION_BUILD)/eco/$(ECO_NAME)/pnr
INSERTION_OUT ?= $(BUILD)/integration
INSERTION_CORNERS ?= ss ff
BUILD_COMMIT ?= $(shell git rev-parse --short HEAD)
INSERTION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	RESULTS_DIR=$(INSERTION_OUT) REPORTS_DIR=$(INSERTION_OUT) DESIGN=hsr_top SDC_FILE=constraints/hsr_top.sdc \
	TOP_NETLIST=$(INSERTION_TOP)/9_final.v TILE_NETLIST=$(INSERTION_BUILD)/hsr_tile/pnr/9_final.v \
	TOP_SPEF=$(INSERTION_TOP)/9_final.spef TILE_SPEF=$(INSERTION_BUILD)/hsr_tile/pnr/9_final.spef \
	BUILD_COMMIT=$(BUILD_COMMIT)

# Insertion delay from every clock pin, flat through the tiles
# A session times one corner, so the corners run one after the other, and
# each writes a table for the integration notes.
clock-insertion: $(INSERTION_TOP)/9_final.v $(INSERTION_BUILD)/hsr_tile/pnr/9_final.v
	@mkdir -p $(INSERTION_OUT)
	@for corner in $(INSERTION_CORNERS); do \
	  rm -f $(INSERTION_OUT)/clock_insertion_$$corner.rst; \
	  echo "clock insertion at $$corner, log in $(INSERTION_OUT)/clock_insertion_$$corner.log"; \
	  $(INSERTION_ENV) CORNERS=$$corner INSERTION_TABLE=$(INSERTION_OUT)/clock_insertion_$$corner.rst \
	    $(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/clock_insertion.tcl \
	    > $(INSERTION_OUT)/clock_insertion_$$corner.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(INSERTION_OUT)/clock_insertion_$$corner.log || tail -20 $(INSERTION_OUT)/clock_insertion_$$corner.log; exit 1; }; \
	  test -s $(INSERTION_OUT)/clock_insertion_$$corner.rst; \
	done
	@for corner in $(INSERTION_CORNERS); do echo; cat $(INSERTION_OUT)/clock_insertion_$$corner.rst; done
