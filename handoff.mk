# Hand-off views of both levels, included at the end of the Makefile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_LIMIT_PS ?= 0.5
SIGNOFF_SDC_SCRIPT ?= /opt/signoff/sdc.tcl

# Modes and corners that sign-off times, as in signoff/hsr_tile.toml and
# signoff/hsr_top.toml
HANDOFF_CASES := func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff handoff-test handoff-sdc handoff-chains

# Copies
# $(call handoff_copy,stamp name,source,destination)
define handoff_copy
$(eval $(call stamp,$(HANDOFF_WORK)/copy/$(1),$(2),))
$(3): $(HANDOFF_WORK)/copy/$(1).md5
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

TILE_HANDOFF := $(HANDOFF)/hsr_tile
TOP_HANDOFF := $(HANDOFF)/hsr_top

# The top goes out with its metal-only ECO, the tile as built

$(eval $(call handoff_copy,tile_lef,$(TILE)/abstract/hsr_tile.lef,$(TILE_HANDOFF)/lef/hsr_tile.lef))
$(eval $(call handoff_copy,tile_gds,$(TILE_GDS),$(TILE_HANDOFF)/gds/hsr_tile.gds))
$(eval $(call handoff_copy,tile_netlist,$(TILE)/pnr/9_final.v,$(TILE_HANDOFF)/verilog/hsr_tile.v))
$(eval $(call handoff_copy,top_lef,$(ECO)/abstract/hsr_top.lef,$(TOP_HANDOFF)/lef/hsr_top.lef))
$(eval $(call handoff_copy,top_gds,$(ECO)/gds/hsr_top.gds,$(TOP_HANDOFF)/gds/hsr_top.gds))
$(eval $(call handoff_copy,top_netlist,$(ECO)/pnr/9_final.v,$(TOP_HANDOFF)/verilog/hsr_top.v))
$(eval $(call handoff_copy,top_tile_netlist,$(TILE)/pnr/9_final.v,$(TOP_HANDOFF)/verilog/hsr_tile.v))

# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction of the routed level.
$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_copy,tile_$(corner)_lib,$(TILE)/abstract/hsr_tile_$(corner).lib,$(TILE_HANDOFF)/lib/hsr_tile_$(corner).lib)) \
	$(eval $(call handoff_copy,top_$(corner)_lib,$(ECO)/abstract/hsr_top_$(corner).lib,$(TOP_HANDOFF)/lib/hsr_top_$(corner).lib)) \
	$(eval $(call handoff_copy,tile_$(corner)_spef,$(TILE)/pnr/9_final.spef,$(TILE_HANDOFF)/spef/hsr_tile_$(corner).spef)) \
	$(eval $(call handoff_copy,top_$(corner)_spef,$(ECO)/pnr/9_final.spef,$(TOP_HANDOFF)/spef/hsr_top_$(corner).spef)))

HANDOFF_VIEWS := $(TILE_HANDOFF)/lef/hsr_tile.lef $(TILE_HANDOFF)/gds/hsr_tile.gds $(TILE_HANDOFF)/verilog/hsr_tile.v \
	$(TOP_HANDOFF)/lef/hsr_top.lef $(TOP_HANDOFF)/gds/hsr_top.gds $(TOP_HANDOFF)/verilog/hsr_top.v \
	$(TOP_HANDOFF)/verilog/hsr_tile.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/lib/hsr_tile_$(corner).lib $(TOP_HANDOFF)/lib/hsr_top_$(corner).lib \
		$(TILE_HANDOFF)/spef/hsr_tile_$(corner).spef $(TOP_HANDOFF)/spef/hsr_top_$(corner).spef)

# $(call handoff_run,work folder,environment,script,log name)
define handoff_run
	@mkdir -p $(1)/logs
	@$(2) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) $(PNR) -threads $(NUM_THREADS) -no_init -exit $(3) \
		> $(1)/logs/$(4).log 2>&1 || { tail -20 $(1)/logs/$(4).log; echo "$(4) failed, log in $(1)/logs/$(4).log"; exit 1; }
	@grep -E '^(Wrote|hsr_)' $(1)/logs/$(4).log || true
endef

# Constraints
# Each mode and corner gets a session of its own on the handed-off netlist
# and SPEF, since a budget's reference arrival differs by corner. The top
# reads the tile as the cell of its Liberty view. The first session reads the
# project's SDC as the flow does after the tree and writes it out resolved,
# and a fresh one reads only the written file. Both table their slack.
handoff_netlist = $(HANDOFF)/$(1)/verilog/$(1).v
handoff_spef = $(HANDOFF)/$(1)/spef/$(1)_$(2).spef
handoff_libs = $(if $(filter hsr_top,$(1)),$(TILE_HANDOFF)/lib/hsr_tile_$(2).lib)
handoff_upper_ss := SS
handoff_upper_tt := TT
handoff_upper_ff := FF
handoff_env = DESIGN=$(1) CORNERS=$(3) SIGNOFF_MODE=$(2) SDC_FILE=constraints/$(1).sdc \
	RESULTS_DIR=$(HANDOFF_WORK)/$(1) REPORTS_DIR=$(HANDOFF_WORK)/$(1) \
	HANDOFF_NETLIST=$(call handoff_netlist,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	MACRO_LIBS_$(handoff_upper_$(3))="$(call handoff_libs,$(1),$(3))" \
	HANDOFF_SDC=$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc

# $(call handoff_case,level,mode,corner)
define handoff_case
$(eval $(call stamp,$(HANDOFF_WORK)/$(1)/$(2)_$(3),$(call handoff_netlist,$(1)) $(call handoff_spef,$(1),$(3)) \
	$(call handoff_libs,$(1),$(3)) constraints/$(1).sdc $(SIGNOFF_SDC_SCRIPT) $(COMMON_SCRIPTS) flow/handoff_sdc.tcl,$(1) $(2) $(3) CORE_PERIOD_PS=$(CORE_PERIOD_PS)))
$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)/$(2)_$(3).reference.tsv &: $(HANDOFF_WORK)/$(1)/$(2)_$(3).md5
	$(call handoff_run,$(HANDOFF_WORK)/$(1),$(call handoff_env,$(1),$(2),$(3)) HANDOFF_STEP=write \
		HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/$(2)_$(3).reference.tsv,flow/handoff_sdc.tcl,$(2)_$(3)_write)

$(eval $(call stamp,$(HANDOFF_WORK)/$(1)/$(2)_$(3)_check,$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc \
	$(call handoff_netlist,$(1)) $(call handoff_spef,$(1),$(3)) $(call handoff_libs,$(1),$(3)) \
	$(COMMON_SCRIPTS) flow/handoff_sdc.tcl,$(1) $(2) $(3) CORE_PERIOD_PS=$(CORE_PERIOD_PS)))
$(HANDOFF_WORK)/$(1)/$(2)_$(3).check.tsv: $(HANDOFF_WORK)/$(1)/$(2)_$(3)_check.md5
	$(call handoff_run,$(HANDOFF_WORK)/$(1),$(call handoff_env,$(1),$(2),$(3)) HANDOFF_STEP=check \
		HANDOFF_SLACKS=$$@,flow/handoff_sdc.tcl,$(2)_$(3)_check)
endef

HANDOFF_CHECK_CASES :=
$(foreach level,hsr_tile hsr_top,$(foreach case,$(HANDOFF_CASES), \
	$(eval $(call handoff_case,$(level),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))) \
	$(eval HANDOFF_CHECK_CASES += $(level):$(case))))

handoff_case_args = $(foreach entry,$(HANDOFF_CHECK_CASES),$(call handoff_case_arg,$(subst :, ,$(entry))))
handoff_case_arg = --case $(word 1,$(1)) $(subst _, ,$(word 2,$(1))) \
	$(HANDOFF_WORK)/$(word 1,$(1))/$(word 2,$(1)).reference.tsv $(HANDOFF_WORK)/$(word 1,$(1))/$(word 2,$(1)).check.tsv
handoff_case_sdc = $(word 1,$(1))/sdc/$(word 1,$(1))_$(word 2,$(1)).sdc
HANDOFF_SDC_FILES := $(foreach entry,$(HANDOFF_CHECK_CASES),$(HANDOFF)/$(call handoff_case_sdc,$(subst :, ,$(entry))))
HANDOFF_TABLES := $(foreach entry,$(HANDOFF_CHECK_CASES),$(foreach side,reference check, \
	$(HANDOFF_WORK)/$(word 1,$(subst :, ,$(entry)))/$(word 2,$(subst :, ,$(entry))).$(side).tsv))

# Slack of every level, mode and corner by both constraints
$(HANDOFF)/sdc_check.txt: $(HANDOFF_TABLES) scripts/handoff_sdc_check.py
	@$(PYTHON_EXE) scripts/handoff_sdc_check.py --limit $(HANDOFF_LIMIT_PS) --out $@ $(handoff_case_args)

handoff-sdc: $(HANDOFF)/sdc_check.txt

# Scan chains
# The descriptions come from the generator that writes doc/, so that the
# committed ones can be held equal to these.
$(eval $(call stamp,$(HANDOFF_WORK)/hsr_tile/chains,$(TILE)/pnr/9_final.odb scripts/chain_description.tcl scripts/chain_file.tcl,))
$(TILE_HANDOFF)/scan/scan_chains_tile.rst $(TILE_HANDOFF)/scan/hsr_tile_chains.json &: $(HANDOFF_WORK)/hsr_tile/chains.md5
	$(call handoff_run,$(HANDOFF_WORK)/hsr_tile,DESIGN=hsr_tile CHAIN_DB=$(TILE)/pnr/9_final.odb \
		CHAIN_DESCRIPTION=$(TILE_HANDOFF)/scan/scan_chains_tile.rst,scripts/chain_description.tcl,chain_description)
	$(call handoff_run,$(HANDOFF_WORK)/hsr_tile,DESIGN=hsr_tile CHAIN_DB=$(TILE)/pnr/9_final.odb \
		CHAIN_FILE=$(TILE_HANDOFF)/scan/hsr_tile_chains.json,scripts/chain_file.tcl,chain_file)

$(eval $(call stamp,$(HANDOFF_WORK)/hsr_top/chains,$(ECO)/pnr/9_final.odb $(TILE)/pnr/9_final.odb \
	scripts/chain_description.tcl scripts/chain_file.tcl,))
$(TOP_HANDOFF)/scan/scan_chains_top.rst $(TOP_HANDOFF)/scan/hsr_top_chains.json &: $(HANDOFF_WORK)/hsr_top/chains.md5
	$(call handoff_run,$(HANDOFF_WORK)/hsr_top,DESIGN=hsr_top CHAIN_DB=$(ECO)/pnr/9_final.odb \
		TILE_CHAIN_DB=$(TILE)/pnr/9_final.odb CHAIN_DESCRIPTION=$(TOP_HANDOFF)/scan/scan_chains_top.rst, \
		scripts/chain_description.tcl,chain_description)
	$(call handoff_run,$(HANDOFF_WORK)/hsr_top,DESIGN=hsr_top CHAIN_DB=$(ECO)/pnr/9_final.odb \
		TILE_CHAIN_DB=$(TILE)/pnr/9_final.odb CHAIN_FILE=$(TOP_HANDOFF)/scan/hsr_top_chains.json, \
		scripts/chain_file.tcl,chain_file)

# The base top's description, which its sign-off holds equal to doc/
$(eval $(call stamp,$(HANDOFF_WORK)/hsr_top_base/chains,$(TOP)/pnr/9_final.odb $(TILE)/pnr/9_final.odb \
	scripts/chain_description.tcl,))
$(HANDOFF_WORK)/hsr_top_base/scan_chains_top.rst: $(HANDOFF_WORK)/hsr_top_base/chains.md5
	$(call handoff_run,$(HANDOFF_WORK)/hsr_top_base,DESIGN=hsr_top CHAIN_DB=$(TOP)/pnr/9_final.odb \
		TILE_CHAIN_DB=$(TILE)/pnr/9_final.odb CHAIN_DESCRIPTION=$@,scripts/chain_description.tcl,chain_description)

HANDOFF_CHAINS := $(TILE_HANDOFF)/scan/scan_chains_tile.rst $(TILE_HANDOFF)/scan/hsr_tile_chains.json \
	$(TOP_HANDOFF)/scan/scan_chains_top.rst $(TOP_HANDOFF)/scan/hsr_top_chains.json

handoff-chains: $(HANDOFF_CHAINS)

# Manifest
# It is written on every run, because it names the commit checked out.
$(HANDOFF)/MANIFEST.json: $(HANDOFF_VIEWS) $(HANDOFF_SDC_FILES) $(HANDOFF)/sdc_check.txt $(HANDOFF_CHAINS) \
		scripts/handoff_manifest.py FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --out $@

handoff: $(HANDOFF)/MANIFEST.json

# The check on bad constraints
# Copies of the tile's func SDC at SS with one input delay 5 ps larger, with
# a port the tile does not have, or cut off, and a missing file must each
# fail the check.
handoff-test: $(HANDOFF)/hsr_tile/sdc/hsr_tile_func_ss.sdc $(HANDOFF_WORK)/hsr_tile/func_ss.reference.tsv
	@PNR="$(PNR)" PYTHON_EXE=$(PYTHON_EXE) LIMIT=$(HANDOFF_LIMIT_PS) OUT=$(HANDOFF_WORK)/test \
	SDC=$(HANDOFF)/hsr_tile/sdc/hsr_tile_func_ss.sdc REFERENCE=$(HANDOFF_WORK)/hsr_tile/func_ss.reference.tsv \
	$(call handoff_env,hsr_tile,func,ss) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
		bash scripts/handoff_test.sh
