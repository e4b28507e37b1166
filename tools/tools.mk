# Tool commands, synthesis and equivalence, included by the Makefile

BUILD ?= build

.PHONY: synth-tile synth-top equiv-tile
synth-tile: $(BUILD)/hsr_tile/synth/hsr_tile.v
synth-top: $(BUILD)/hsr_top/synth/hsr_top.v
equiv-tile: $(BUILD)/hsr_tile/equiv/passed

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4

# Slow-corner libraries of every threshold voltage
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS ?= $(foreach vt,RVT LVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Sources, package first
TILE_RTL ?= $(addprefix rtl/,hsr_pkg.sv hsr_clock_gate.sv hsr_sample.sv hsr_bank.sv \
	hsr_quad_stage.sv hsr_ret_stage.sv hsr_gather.sv hsr_surv_queue.sv hsr_tile.sv)
TOP_RTL ?= $(TILE_RTL) $(addprefix rtl/,hsr_clock_or.sv hsr_reset_sync.sv hsr_intake.sv hsr_ret_intake.sv \
	hsr_quad_xbar.sv hsr_ret_xbar.sv hsr_merge.sv hsr_top.sv)

# Content stamps
# $(call content_stamp,FILE,INPUTS,WORDS) writes the md5 sums of INPUTS and the
# WORDS into FILE, and touches FILE only when they differ from its last
# content, so that a stage is redone when its inputs change and not when
# their dates do. A stamp rule depends on FORCE and runs every time.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

comma := ,
space := $() $()

# Synthesis
# $(call synthesis,LEVEL,RTL,RESET,BLACKBOXES[,FOLDER]) defines the netlist
# FOLDER/LEVEL.v and its reports, FOLDER being $(BUILD)/LEVEL/synth unless
# given.
define synthesis
$(call synthesis_in,$(1),$(2),$(3),$(4),$(if $(5),$(5),$$(BUILD)/$(1)/synth))
endef

define synthesis_in
$(5)/inputs.md5: FORCE
	$$(call content_stamp,$$@,$(2) constraints/$(1).sdc tools/synth.tcl $$(SS_LIBS),$$(shell $$(SYNTH) --version) $(3) $(4) CORE_PERIOD_PS=$$(CORE_PERIOD_PS))

$(5)/$(1).v: $(5)/inputs.md5
	rm -rf $$(@D)/stages
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_RESET=$(3) SYNTH_BLACKBOX='$(4)' SYNTH_RTL='$(2)' \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_LIBS='$$(SS_LIBS)' SYNTH_OUT=$$(@D) \
	SYNTH_THREADS=$$(TOOL_THREADS) $$(SYNTH) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log || true
	@cat $$(@D)/units.rpt $$(@D)/vt.rpt
endef

$(eval $(call synthesis,hsr_tile,$(TILE_RTL),rst,))
$(eval $(call synthesis,hsr_top,$(TOP_RTL),rst_n,hsr_tile))

# The ECO's patched RTL, which its sign-off compares with the ECO's layout
.PHONY: synth-eco
synth-eco: $(ECO)/synth/hsr_top.v
$(eval $(call synthesis,hsr_top,$(addprefix $(ECO)/,$(TOP_RTL)),rst_n,hsr_tile,$(ECO)/synth))
$(ECO)/synth/inputs.md5: $(ECO)/sources.md5

# Equivalence of a tile netlist with its RTL
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/. The
# scan outputs are tied low in the RTL and driven by the chains in a scanned
# netlist, so they leave both sides, and scan enable is held at 0.
EQUIV_NETLIST ?= $(BUILD)/hsr_tile/synth/hsr_tile.v
EQUIV_BUDGET_S ?= 7200

# Takes scan_out off the header, keeps its drivers on a wire, and drops the
# tap and filler cells of a placed netlist, which have no function.
strip_scan_out = s{(module\s+hsr_tile\s*\()(.*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); \
	$$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se; \
	s/^(\s*)output(\s*\[\d+:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m; \
	s/^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n//mg

# The netlist is brought up to date first, so that a synthesized netlist
# always matches the RTL that the reference is read from.
$(BUILD)/hsr_tile/equiv/inputs.md5: FORCE | $(EQUIV_NETLIST)
	$(call content_stamp,$@,$(EQUIV_NETLIST) $(TILE_RTL) $(SS_LIBS) tools/tools.mk,$(shell $(EQUIV) --version) $(EQUIV_BUDGET_S))

$(BUILD)/hsr_tile/equiv/passed: $(BUILD)/hsr_tile/equiv/inputs.md5
	rm -f $@
	rm -rf $(@D)/in
	mkdir -p $(@D)/in
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(@D)/run.log"
	$(SYNTH) ref --top hsr_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
		--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(TILE_RTL) > $(@D)/ref.log 2>&1 \
		|| { cat $(@D)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(@D)/in/ref.findings || true
	perl -0777 -pe '$(strip_scan_out)' $(EQUIV_NETLIST) > $(@D)/in/net.v
	! grep -q 'output.* scan_out' $(@D)/in/net.v
	if [ -d $(BUILD)/hsr_tile/synth/stages ]; then cp -r $(BUILD)/hsr_tile/synth/stages $(@D)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'hsr_tile'"; \
	  echo "verilog_design2_top: 'hsr_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(@D)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(@D)/job.yaml
	@cd "$$(realpath $(@D))"; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
		tail -3 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; exit 1; fi
	touch $@


# Scan flush and reset check, in four states
.PHONY: scan-flush-tile scan-flush-top reset-x-check

SCAN_TILE_NETLIST ?= $(BUILD)/hsr_tile/pnr/5_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/hsr_top/pnr/5_place.v
SCAN_TILE_CHAINS ?= $(BUILD)/hsr_tile/pnr/chains.json
SCAN_TOP_CHAINS ?= $(BUILD)/hsr_top/pnr/chains.json
RESET_X_RTL ?= $(TOP_RTL)
SIM_FLAGS ?= -nospecify --threads $(TOOL_THREADS)
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(BUILD)/sim/asap7_cells.v

# The kit models its RVT cells only. The LVT and SLVT cells behave alike,
# so they are copies with the flavour renamed and the shared primitives
# left out, which may be defined once.
$(CELL_MODELS): $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	{ cat $^; for flavour in L SL; do \
		perl -0777 -pe 's/^primitive\b.*?^endprimitive[^\n]*\n//msg; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $^; \
	done; } > $@.new
	mv $@.new $@

# Placed netlists come with their databases
$(BUILD)/hsr_tile/pnr/5_place.v: $(BUILD)/hsr_tile/pnr/5_place.odb ;
$(BUILD)/hsr_top/pnr/5_place.v: $(BUILD)/hsr_top/pnr/5_place.odb ;

# $(call flush,FOLDER,TABLE ARGUMENTS,DEFINES,NETLISTS)
define flush
	@mkdir -p $(1)
	$(PYTHON_EXE) tests/scan/chain_table.py $(2) -o $(1)/hsr_scan_chains.svh
	@echo "scan flush, log in $(1)/flush.log"
	@start=$$SECONDS; status=0; \
	$(SIM) sim $(SIM_FLAGS) --top hsr_scan_flush_tb $(3) +incdir+$(1) tests/scan/hsr_scan_flush_tb.sv $(4) $(CELL_MODELS) \
		> $(1)/flush.log 2>&1 || status=$$?; \
	grep -E '^chain [0-9]+: (shifts|the pattern|[0-9]+ wrong)' $(1)/flush.log | head -20 || true; \
	grep -E 'SCAN FLUSH' $(1)/flush.log || tail -20 $(1)/flush.log; \
	echo "scan flush: $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(1)/flush.log
endef

scan-flush-tile: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call flush,$(BUILD)/hsr_tile/flush,$(SCAN_TILE_CHAINS),,$(SCAN_TILE_NETLIST))

# The top's netlist holds the tiles as instances of hsr_tile, which the
# stitched tile netlist defines.
scan-flush-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call flush,$(BUILD)/hsr_top/flush,$(SCAN_TOP_CHAINS) --tile $(SCAN_TILE_CHAINS),+define+SCAN_TOP,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))

# Scan patterns on the final netlists
.PHONY: scan-patterns-tile scan-patterns-top test-scan-patterns

PATTERN_TILE_NETLIST ?= $(BUILD)/hsr_tile/pnr/9_final.v
PATTERN_TOP_NETLIST ?= $(BUILD)/hsr_top/pnr/9_final.v
PATTERN_TILE_OUT ?= $(BUILD)/hsr_tile/patterns
PATTERN_TOP_OUT ?= $(BUILD)/hsr_top/patterns
PATTERN_CASES_OUT ?= $(BUILD)/scan_pattern_cases
PATTERN_COUNT ?= 16
PATTERN_SEED ?= 1
PATTERN_ARGS ?=

# The expected response comes from a run of its own, because forcing the
# scan cells slows the simulator on every cell of the netlist. The run
# under test then shifts the same patterns and compares.
# $(call scan_patterns,FOLDER,TABLE ARGUMENTS,DEFINES,NETLISTS)
define scan_patterns
	@mkdir -p $(1)
	$(PYTHON_EXE) tests/scan/scan_cells.py $(2) -o $(1)/hsr_scan_cells.svh
	@echo "scan patterns, logs in $(1)"
	@rm -f $(1)/expected.txt
	@start=$$SECONDS; \
	$(SIM) sim $(SIM_FLAGS) --top hsr_scan_pattern_tb $(3) +define+SCAN_REFERENCE +incdir+$(1) \
		tests/scan/hsr_scan_pattern_tb.sv $(4) $(CELL_MODELS) +patterns=$(PATTERN_COUNT) +seed=$(PATTERN_SEED) +core_period_ps=$(CORE_PERIOD_PS) \
		+expected=$(1)/expected.txt > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }; \
	grep '^SCAN REFERENCE' $(1)/reference.log; \
	echo "reference run: $$((SECONDS - start)) s"
	@start=$$SECONDS; status=0; \
	$(SIM) sim $(SIM_FLAGS) --top hsr_scan_pattern_tb $(3) +incdir+$(1) \
		tests/scan/hsr_scan_pattern_tb.sv $(4) $(CELL_MODELS) +patterns=$(PATTERN_COUNT) +seed=$(PATTERN_SEED) +core_period_ps=$(CORE_PERIOD_PS) \
		+expected=$(1)/expected.txt $(PATTERN_ARGS) > $(1)/patterns.log 2>&1 || status=$$?; \
	grep '^mismatch' $(1)/patterns.log | head -24 || true; \
	grep 'SCAN PATTERNS' $(1)/patterns.log || tail -20 $(1)/patterns.log; \
	echo "scan patterns: $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PATTERNS PASS' $(1)/patterns.log
endef

scan-patterns-tile: $(PATTERN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call scan_patterns,$(PATTERN_TILE_OUT),$(SCAN_TILE_CHAINS),,$(PATTERN_TILE_NETLIST))

scan-patterns-top: $(PATTERN_TOP_NETLIST) $(PATTERN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call scan_patterns,$(PATTERN_TOP_OUT),$(SCAN_TOP_CHAINS) --tile $(SCAN_TILE_CHAINS),+define+SCAN_TOP,$(PATTERN_TOP_NETLIST) $(PATTERN_TILE_NETLIST))

# Every case must fail, each for its own reason
test-scan-patterns:
	@failed=0; \
	for case in tests/cases/scan_patterns/*.sh; do \
	  CASES_OUT=$(PATTERN_CASES_OUT) PYTHON_EXE=$(PYTHON_EXE) PATTERN_TOP_NETLIST=$(PATTERN_TOP_NETLIST) \
	  PATTERN_TILE_NETLIST=$(PATTERN_TILE_NETLIST) MAKE="$(MAKE)" bash $$case || failed=1; \
	done; \
	exit $$failed

# $(call reset_x,NAME,FILES[,PLUSARGS])
define reset_x
	@mkdir -p $(BUILD)/reset
	@echo "reset check of the $(1), log in $(BUILD)/reset/$(1).log"
	@start=$$SECONDS; status=0; \
	$(SIM) sim $(SIM_FLAGS) --top hsr_reset_x_tb tests/reset/hsr_reset_x_tb.sv $(2) $(CELL_MODELS) +core_period_ps=$(CORE_PERIOD_PS) $(3) \
		> $(BUILD)/reset/$(1).log 2>&1 || status=$$?; \
	grep -E 'unknown control|in reset:|after the release|no survivor|RESET X' $(BUILD)/reset/$(1).log \
		|| tail -20 $(BUILD)/reset/$(1).log; \
	echo "reset check of the $(1): $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^RESET X PASS' $(BUILD)/reset/$(1).log
endef

reset-x-check: $(CELL_MODELS) $(BUILD)/hsr_top/synth/hsr_top.v $(BUILD)/hsr_tile/synth/hsr_tile.v
	$(call reset_x,rtl,$(RESET_X_RTL))
	$(call reset_x,netlist,$(BUILD)/hsr_top/synth/hsr_top.v $(BUILD)/hsr_tile/synth/hsr_tile.v)

# The variant's bench cases on the base RTL
# Each of the ECO's rounds runs alone (+test=NAME) with the patched model
# and bench, on the unpatched RTL and on the patched copy. A pair round must
# fail on the base and pass on the patch. The round with a lone quad can't
# tell the two apart at the ports (eco/prebin/bench.rst), so it must pass on
# the patch and its result on the base is only printed.
ECO_BENCH_OUT ?= $(BUILD)/eco-bench-base
ECO_PAIR_ROUNDS ?= firstpair statebin midreset
ECO_LONE_ROUNDS ?= firstquad
.PHONY: eco-bench-base
eco-bench-base: $(ECO)/sources.md5 $(CELL_MODELS)
	@mkdir -p $(ECO_BENCH_OUT)
	@failed=0; \
	for round in $(ECO_PAIR_ROUNDS) $(ECO_LONE_ROUNDS); do \
	  for rtl in base eco; do \
	    if [ $$rtl = base ]; then files="$(TOP_RTL)"; else files="$(addprefix $(ECO)/,$(TOP_RTL))"; fi; \
	    log=$(ECO_BENCH_OUT)/$$round.$$rtl.log; \
	    $(SIM) sim --threads $(TOOL_THREADS) --top hsr_tb --seed 1 $$files $(CELL_MODELS) \
	      $(ECO)/model/hsr_exact.sv $(ECO)/model/hsr_ref.sv $(ECO)/tb/hsr_tb.sv +test=$$round > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log && result=pass || result=fail; \
	    if [ $$rtl = eco ]; then want=pass; \
	    elif echo " $(ECO_PAIR_ROUNDS) " | grep -q " $$round "; then want=fail; \
	    else want=any; fi; \
	    if [ $$want = any ] || [ $$want = $$result ]; then verdict=ok; else verdict=WRONG; failed=1; fi; \
	    echo "$$round on the $$rtl RTL: $$result (wanted $$want) $$verdict"; \
	    { grep -m1 'BENCH FAIL' $$log || true; } | sed 's/^/    /'; \
	  done; \
	done; \
	exit $$failed
