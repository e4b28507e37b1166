# Metal-only ECO of the top: sources, layout and views of the variant

ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch)

# Patched sources
# The RTL, the reference model and the bench are copied into the build and
# patched there, so that rtl/, model/ and tb/ stay those of the base.
.PHONY: eco-sources eco-layout eco-gds eco-chains
eco-sources: $(ECO)/sources.md5

$(ECO)/sources.md5: $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tb
	@mkdir -p $(ECO)
	cp -r rtl model tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO) -p1 < $$patch || exit 1; done
	find $(ECO)/rtl $(ECO)/model $(ECO)/tb -name '*.orig' -delete
	( cd $(ECO) && md5sum rtl/*.sv model/*.sv tb/*.sv ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout
# The ECO connects spares of the base's final database and routes the nets
# it changed. It times the tiles by the finished tile's views.
# Guides of the changed nets stay on M4 and below. The router still used
# M5 and M6 to reach some pins of long nets, so the sign-off's list of
# unchanged layers starts at V6.
ECO_MAX_LAYER ?= M4
ECO_ENV = $(TOP_ENV) $(FINAL_TILE_VIEWS_ENV) RESULTS_DIR=$(ECO)/pnr REPORTS_DIR=$(ECO)/reports \
	ECO_BASE_DB=$(TOP)/pnr/9_final.odb ECO_SEGMENTS=$(ECO)/segments.txt ECO_MAX_LAYER=$(ECO_MAX_LAYER)

$(ECO)/segments.txt: $(TOP)/pnr/chains.json scripts/eco_chains.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_chains.py segments $< $@

$(eval $(call stamp,$(ECO)/pnr/9_final,$(TOP)/pnr/9_final.odb $(ECO)/segments.txt $(TOP_SDC) $(TILE_VIEWS) \
	$(COMMON_SCRIPTS) eco/$(ECO_NAME)/metal_eco.tcl flow/report.tcl,$(ECO_ENV)))
$(ECO)/pnr/9_final.odb $(ECO)/pnr/9_final.def $(ECO)/pnr/9_final.v $(ECO)/pnr/9_final.spef $(ECO)/reports/eco_$(ECO_NAME).stitch &: $(ECO)/pnr/9_final.md5
	$(call run,$(ECO),$(ECO_ENV),eco/$(ECO_NAME)/metal_eco.tcl,eco_$(ECO_NAME))

eco-layout: $(ECO)/pnr/9_final.odb

# Chains of the variant in the stitch's form, for the flush and the pattern test
$(ECO)/pnr/chains.json: $(TOP)/pnr/chains.json $(ECO)/reports/eco_$(ECO_NAME).stitch scripts/eco_chains.py
	read -r chain after flop < $(ECO)/reports/eco_$(ECO_NAME).stitch; \
	$(PYTHON_EXE) scripts/eco_chains.py insert $< --chain "$$chain" --after "$$after" --flop "$$flop" $@

eco-chains: $(ECO)/pnr/chains.json

# GDS with the tiles' own layout
$(eval $(call stamp,$(ECO)/gds/inputs,$(ECO)/pnr/9_final.def $(TILE_GDS) $(word 1,$(TILE_VIEWS)) flow/gds.py,$(GDS_ENV)))
$(ECO)/gds/hsr_top.gds: $(ECO)/gds/inputs.md5
	$(GDS_ENV) MACRO_LEFS=$(word 1,$(TILE_VIEWS)) MACRO_GDS=$(TILE_GDS) \
	$(PYTHON_EXE) flow/gds.py $(ECO)/pnr/9_final.def $@ 2>&1 | tee $(ECO)/logs/10_gds.log

eco-gds: $(ECO)/gds/hsr_top.gds

# Block views of the variant, for the parent that holds it
$(eval $(call stamp,$(ECO)/abstract/views,$(ECO)/pnr/9_final.odb $(TOP_SDC) $(TILE_VIEWS) $(COMMON_SCRIPTS) flow/abstract.tcl,$(ECO_ENV)))
$(ECO)/abstract/hsr_top.lef $(ECO)/abstract/hsr_top_ss.lib &: $(ECO)/abstract/views.md5
	$(call run,$(ECO),$(ECO_ENV) CORNERS=ss VIEWS_DIR=$(ECO)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ss)
$(ECO)/abstract/hsr_top_ff.lib: $(ECO)/abstract/views.md5
	$(call run,$(ECO),$(ECO_ENV) CORNERS=ff VIEWS_DIR=$(ECO)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ff)
$(ECO)/abstract/hsr_top_tt.lib: $(ECO)/abstract/views.md5
	$(call run,$(ECO),$(ECO_ENV) CORNERS=tt VIEWS_DIR=$(ECO)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_tt)
ECO_VIEWS := $(ECO)/abstract/hsr_top.lef $(ECO)/abstract/hsr_top_ss.lib $(ECO)/abstract/hsr_top_ff.lib $(ECO)/abstract/hsr_top_tt.lib

# Checks of the variant that sign-off does not make
# The flush and the pattern test run on its final netlist with the chains
# that the ECO wrote, the reset check on its netlist and on the patched RTL
# with a quad as the first transfer after reset.
.PHONY: scan-flush-eco scan-patterns-eco reset-x-check-eco check-flat-timing-eco check-clocks-eco check-floorplan-eco
ECO_NETLISTS := $(ECO)/pnr/9_final.v $(TILE)/pnr/9_final.v

scan-flush-eco: $(ECO_NETLISTS) $(ECO)/pnr/chains.json $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call flush,$(ECO)/flush,$(ECO)/pnr/chains.json --tile $(SCAN_TILE_CHAINS),+define+SCAN_TOP,$(ECO_NETLISTS))

scan-patterns-eco: $(ECO_NETLISTS) $(ECO)/pnr/chains.json $(SCAN_TILE_CHAINS) $(CELL_MODELS)
	$(call scan_patterns,$(ECO)/patterns,$(ECO)/pnr/chains.json --tile $(SCAN_TILE_CHAINS),+define+SCAN_TOP,$(ECO_NETLISTS))

reset-x-check-eco: $(CELL_MODELS) $(ECO)/sources.md5 $(ECO_NETLISTS)
	$(call reset_x,eco_rtl,$(addprefix $(ECO)/,$(TOP_RTL)),+first=quad)
	$(call reset_x,eco_netlist,$(ECO_NETLISTS),+first=quad)

check-flat-timing-eco: $(ECO_NETLISTS)
	$(MAKE) --no-print-directory check-flat-timing CHECK_TOP_NETLIST=$(ECO)/pnr/9_final.v \
		CHECK_TOP_SPEF=$(ECO)/pnr/9_final.spef CHECKS_OUT=$(ECO)/checks

check-clocks-eco: $(ECO_NETLISTS)
	$(MAKE) --no-print-directory check-clocks CHECK_TOP_NETLIST=$(ECO)/pnr/9_final.v \
		CHECK_TOP_SPEF=$(ECO)/pnr/9_final.spef CHECKS_OUT=$(ECO)/checks

# The floorplan and scan check on the variant, the spares that the ECO used
# judged for count, master and placement only
check-floorplan-eco: $(ECO)/pnr/9_final.odb $(TILE)/pnr/9_final.odb
	@mkdir -p $(ECO)/checks
	$(STAGE_ENV) NUM_THREADS=$(NUM_THREADS) TILE_DIR=$(TILE)/pnr TOP_DIR=$(ECO)/pnr TOP_STAGE=9_final \
	TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_MAX_LAYER=$(TILE_MAX_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	SPARE_USED="$$(sed -n 's/^spares used: //p' $(ECO)/reports/eco_$(ECO_NAME).txt)" \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO)/checks/floorplan.log

# Worst setup and hold paths, by mode and corner, through the pins that the
# ECO changed, on the base's final database and on the variant's. On the
# base the spares are tied, so their pins have no path.
ECO_PATH_PINS ?= u_intake._1037_/A u_intake._1037_/B _8367_/A _8366_/A1 \
	spare_20_or/Y spare_20_nor1/Y spare_20_inv0/Y spare_20_inv1/Y spare_20_oai/Y \
	spare_20_flop/D spare_20_flop/SI spare_20_flop/QN
.PHONY: eco-paths
eco-paths: $(ECO)/reports/paths_base.txt $(ECO)/reports/paths_eco.txt
	@echo "== base"; cat $(ECO)/reports/paths_base.txt; echo "== ECO $(ECO_NAME)"; cat $(ECO)/reports/paths_eco.txt

$(ECO)/reports/paths_base.txt: $(TOP)/pnr/9_final.odb eco/$(ECO_NAME)/paths.tcl eco/eco.mk
	@mkdir -p $(@D)
	$(ECO_ENV) PATHS_DB=$(TOP)/pnr/9_final.odb PATHS_SPEF=$(TOP)/pnr/9_final.spef PATHS_PINS="$(ECO_PATH_PINS)" \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit eco/$(ECO_NAME)/paths.tcl > $(basename $@).log 2>&1
	grep -E '^[^ ]+ +(func|shift|not in)' $(basename $@).log > $@.new
	mv $@.new $@

$(ECO)/reports/paths_eco.txt: $(ECO)/pnr/9_final.odb eco/$(ECO_NAME)/paths.tcl eco/eco.mk
	@mkdir -p $(@D)
	$(ECO_ENV) PATHS_DB=$(ECO)/pnr/9_final.odb PATHS_SPEF=$(ECO)/pnr/9_final.spef PATHS_PINS="$(ECO_PATH_PINS)" \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit eco/$(ECO_NAME)/paths.tcl > $(basename $@).log 2>&1
	grep -E '^[^ ]+ +(func|shift|not in)' $(basename $@).log > $@.new
	mv $@.new $@

# Picture of the part of the variant that the ECO changed: the spares it used,
# the issue logic they drive and the nets it changed, highlighted
ECO_PICTURE_AREA ?= 48 88 72 106
.PHONY: picture-eco
picture-eco: $(ECO)/pnr/9_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO)/pnr/9_final.def PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_NETS="$$(sed -n 's/^nets changed: //p' $(ECO)/reports/eco_$(ECO_NAME).txt)" \
	MACRO_LEFS=$(word 1,$(TILE_VIEWS)) IMAGE=$(ECO)/reports/eco_area.png $(OPENROAD) -no_init -exit flow/picture.tcl
