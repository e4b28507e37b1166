# Reconciler build: synthesis, layout, GDS and block views of the tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
NUM_THREADS ?= 4
PYTHON_EXE ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Metal-only ECO of the top, built from the top's final database
ECO_NAME ?= prebin
ECO := $(BUILD)/eco/$(ECO_NAME)

-include tools/tools.mk
-include tools/pnr.mk
-include models/model.mk
-include scripts/checks.mk
-include scripts/integration.mk

# Core clock period in ps, read by the constraints of every stage, check and
# hand-off view, and by sign-off
CORE_PERIOD_PS ?= 833.3
export CORE_PERIOD_PS

# Floorplan
PLACE_SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_R
TIE_LOW_CELL ?= TIELOx1_ASAP7_75t_R
LOCKUP_LATCH_CELL ?= DLLx1_ASAP7_75t_R
TILE_UTILIZATION ?= 0.58
# Tile core in um, frozen at RTL freeze where the synthesized and scan cells
# filled it to TILE_UTILIZATION; with the margins the outline is 77.76 um
TILE_CORE_SIZE ?= 76.896 76.680
TILE_MAX_LAYER ?= M6
TOP_MAX_LAYER ?= M7
MIN_ROUTING_LAYER ?= M2
CHANNEL_WIDTH ?= 4.32
SPINE_HEIGHT ?= 40
END_WIDTH ?= 20

# Placement
PLACE_DENSITY ?= 0.65

# Clock trees
# The builder sizes each buffer to its load from this list. Behind the
# clock gates a tile's flops see an edge in about one cycle in 28 on the
# workload, so the power of a tree lies in its always-clocked part: the
# root, the nets to the gates and the registers without a gate. A BUFx12
# on each of those nets, as in release 1.1, spent twice the internal
# energy of the BUFx6f that such a net needs. LVT keeps the tile's
# insertion where it was; an RVT tree came out 50 ps later with more
# buffers and more power, and a list without BUFx12 needed 80 more
# buffers for the long nets of the root.
TILE_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TILE_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
TOP_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L

# Setup margins, in ps, by stage
# Each covers the gap between the flow's timer at that stage and sign-off
# on the finished layout. The flow's timer on extracted parasitics reads
# setup about 5 ps worse than sign-off, and global routes read it 2 to 7 ps
# worse than the detailed routes, so the tile aims low after the tree and
# lower still once routed. The top keeps 20 ps at every stage, because
# flat timing reads its rasterizer port paths about 16 ps worse than the
# top alone does.
TILE_SETUP_MARGIN ?= 10
TILE_GRT_SETUP_MARGIN ?= 5
TILE_ECO_SETUP_MARGIN ?= 3
TOP_SETUP_MARGIN ?= 20
TOP_GRT_SETUP_MARGIN ?= 20
TOP_ECO_SETUP_MARGIN ?= 20

# Power recovery after routing, with its own setup margin
# The cells it changes are placed and routed again, which cost up to 12 ps
# of setup and 3 ps of hold in the tile's trial runs, so recovery keeps
# 25 ps of setup and the ECO's hold repair 3 ps more than the tile's
# margin. A recovery keeps all of its changes or none: on the tile's
# routed database it kept them at 25 ps and took them all back at 15, 20
# and 30 ps. The top has no slack beyond its margin and recovers nothing.
TILE_POWER_RECOVERY ?= 100
TILE_ECO_RECOVERY_MARGIN ?= 25
TILE_ECO_HOLD_MARGIN ?= 9
TOP_POWER_RECOVERY ?= 0
TOP_ECO_RECOVERY_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN ?= 3

# Hold margins, in ps
# Sign-off reads hold about 1 ps worse than the flow's timer, and the
# top's flat timing reads hold inside a tile up to 2.4 ps worse than the
# tile alone. The tile keeps 6 ps and the top 3 ps. Hold repair may also
# use the kit's delay cells.
TILE_HOLD_MARGIN ?= 6
TOP_HOLD_MARGIN ?= 3
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing and finish
FILL_CELLS ?= FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

TILE := $(BUILD)/hsr_tile
TOP := $(BUILD)/hsr_top
TILE_NETLIST ?= $(TILE)/synth/hsr_tile.v
TOP_NETLIST ?= $(TOP)/synth/hsr_top.v
TILE_SDC ?= constraints/hsr_tile.sdc
TOP_SDC ?= constraints/hsr_top.sdc
TILE_VIEWS := $(TILE)/abstract/hsr_tile.lef $(TILE)/abstract/hsr_tile_ss.lib $(TILE)/abstract/hsr_tile_ff.lib \
	$(TILE)/abstract/hsr_tile_tt.lib
# The top is laid out against views of the tile written before its spares
# go in, which equal the finished tile's but for the spares' area and the
# few routes that the router moved beside them. This keeps every stage of
# the top before its own spares as it was without them. Sign-off, the GDS
# and the hand-off read the finished tile's views.
TILE_LAYOUT_VIEWS := $(TILE)/layout_views/hsr_tile.lef $(TILE)/layout_views/hsr_tile_ss.lib \
	$(TILE)/layout_views/hsr_tile_ff.lib $(TILE)/layout_views/hsr_tile_tt.lib
TOP_VIEWS := $(TOP)/abstract/hsr_top.lef $(TOP)/abstract/hsr_top_ss.lib $(TOP)/abstract/hsr_top_ff.lib \
	$(TOP)/abstract/hsr_top_tt.lib
TILE_GDS := $(TILE)/gds/hsr_tile.gds
TOP_GDS := $(TOP)/gds/hsr_top.gds

COMMON_SCRIPTS := flow/common.tcl
STAGE_ENV = CORE_PERIOD_PS=$(CORE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=$(PLACE_SITE) \
	TAP_CELL=$(TAP_CELL) TIE_LOW_CELL=$(TIE_LOW_CELL) LOCKUP_LATCH_CELL=$(LOCKUP_LATCH_CELL) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	PLACE_DENSITY=$(PLACE_DENSITY) FILL_CELLS="$(FILL_CELLS)" HOLD_ARGS="$(HOLD_ARGS)" RECOVERY_ARGS="$(RECOVERY_ARGS)" \
	HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)"
TILE_ENV = $(STAGE_ENV) DESIGN=hsr_tile SDC_FILE=$(TILE_SDC) NETLIST=$(TILE_NETLIST) \
	RESULTS_DIR=$(TILE)/pnr REPORTS_DIR=$(TILE)/reports \
	CORE_UTILIZATION=$(TILE_UTILIZATION) TILE_CORE_SIZE="$(TILE_CORE_SIZE)" MAX_ROUTING_LAYER=$(TILE_MAX_LAYER) CTS_ARGS="$(TILE_CTS_ARGS)" \
	CTS_BUFFERS="$(TILE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) CTS_SETUP_ARGS="$(TILE_CTS_SETUP_ARGS)" \
	GRT_SETUP_ARGS="$(TILE_GRT_SETUP_ARGS)" SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	GRT_SETUP_MARGIN=$(TILE_GRT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_RECOVERY_MARGIN=$(TILE_ECO_RECOVERY_MARGIN) \
	ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	POWER_RECOVERY=$(TILE_POWER_RECOVERY)
TOP_ENV = $(STAGE_ENV) DESIGN=hsr_top SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
	RESULTS_DIR=$(TOP)/pnr REPORTS_DIR=$(TOP)/reports MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
	CHANNEL_WIDTH=$(CHANNEL_WIDTH) SPINE_HEIGHT=$(SPINE_HEIGHT) END_WIDTH=$(END_WIDTH) CTS_ARGS="$(TOP_CTS_ARGS)" \
	CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_SETUP_ARGS="$(TOP_CTS_SETUP_ARGS)" \
	GRT_SETUP_ARGS="$(TOP_GRT_SETUP_ARGS)" SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_RECOVERY_MARGIN=$(TOP_ECO_RECOVERY_MARGIN) \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	POWER_RECOVERY=$(TOP_POWER_RECOVERY) \
	MACRO_LEFS=$(word 1,$(TILE_LAYOUT_VIEWS)) MACRO_LIBS_SS=$(word 2,$(TILE_LAYOUT_VIEWS)) \
	MACRO_LIBS_FF=$(word 3,$(TILE_LAYOUT_VIEWS)) MACRO_LIBS_TT=$(word 4,$(TILE_LAYOUT_VIEWS))
FINAL_TILE_VIEWS_ENV = MACRO_LEFS=$(word 1,$(TILE_VIEWS)) MACRO_LIBS_SS=$(word 2,$(TILE_VIEWS)) \
	MACRO_LIBS_FF=$(word 3,$(TILE_VIEWS)) MACRO_LIBS_TT=$(word 4,$(TILE_VIEWS))
GDS_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: floorplan-tile scan-tile pdn-tile gpl-tile stitch-tile place-tile cts-tile grt-tile route-tile eco-tile spares-tile final-tile gds-tile abstract-tile
.PHONY: floorplan-top scan-top pdn-top gpl-top stitch-top place-top cts-top grt-top route-top eco-top spares-top final-top gds-top abstract-top
.PHONY: ci-flow check-floorplan check-floorplan-tile picture-tile picture-top chains spare-table signoff clean FORCE
FORCE:

floorplan-tile: $(TILE)/pnr/1_floorplan.odb
scan-tile: $(TILE)/pnr/2_scan.odb
pdn-tile: $(TILE)/pnr/3_pdn.odb
gpl-tile: $(TILE)/pnr/4_gpl.odb
stitch-tile: $(TILE)/pnr/4_stitch.odb
place-tile: $(TILE)/pnr/5_place.odb
cts-tile: $(TILE)/pnr/6_cts.odb
grt-tile: $(TILE)/pnr/7_grt.odb
route-tile: $(TILE)/pnr/8_route.odb
eco-tile: $(TILE)/pnr/8_eco.odb
spares-tile: $(TILE)/pnr/8_spares.odb
final-tile: $(TILE)/pnr/9_final.odb
gds-tile: $(TILE_GDS)
abstract-tile: $(TILE_VIEWS)

floorplan-top: $(TOP)/pnr/1_floorplan.odb
scan-top: $(TOP)/pnr/2_scan.odb
pdn-top: $(TOP)/pnr/3_pdn.odb
gpl-top: $(TOP)/pnr/4_gpl.odb
stitch-top: $(TOP)/pnr/4_stitch.odb
place-top: $(TOP)/pnr/5_place.odb
cts-top: $(TOP)/pnr/6_cts.odb
grt-top: $(TOP)/pnr/7_grt.odb
route-top: $(TOP)/pnr/8_route.odb
eco-top: $(TOP)/pnr/8_eco.odb
spares-top: $(TOP)/pnr/8_spares.odb
final-top: $(TOP)/pnr/9_final.odb
gds-top: $(TOP_GDS)
abstract-top: $(TOP_VIEWS)

# Content stamps
# A stage runs again when the content of its inputs or its settings
# change, not their dates. Each stage's .md5 file is rewritten only then,
# and the stage's output depends on it alone.
define stamp
$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run,level folder,environment,script,log name)
define run
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) $(4)"
	@start=$$SECONDS; \
	$(2) NUM_THREADS=$(NUM_THREADS) $(PNR) -threads $(NUM_THREADS) -no_init -exit $(3) 2>&1 | tee $(1)/logs/$(4).log; \
	echo "$(4): $$((SECONDS - start)) s" | tee -a $(1)/logs/$(4).log
endef

# Tile stages
$(eval $(call stamp,$(TILE)/pnr/1_floorplan,$(TILE_NETLIST) $(TILE_SDC) $(COMMON_SCRIPTS) flow/tile_floorplan.tcl,$(TILE_ENV)))
$(TILE)/pnr/1_floorplan.odb: $(TILE)/pnr/1_floorplan.md5
	$(call run,$(TILE),$(TILE_ENV),flow/tile_floorplan.tcl,1_floorplan)

$(eval $(call stamp,$(TILE)/pnr/2_scan,$(TILE)/pnr/1_floorplan.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/scan_swap.tcl,$(TILE_ENV)))
$(TILE)/pnr/2_scan.odb: $(TILE)/pnr/2_scan.md5
	$(call run,$(TILE),$(TILE_ENV),flow/scan_swap.tcl,2_scan)

$(eval $(call stamp,$(TILE)/pnr/3_pdn,$(TILE)/pnr/2_scan.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/tile_pdn.tcl,$(TILE_ENV)))
$(TILE)/pnr/3_pdn.odb: $(TILE)/pnr/3_pdn.md5
	$(call run,$(TILE),$(TILE_ENV),flow/tile_pdn.tcl,3_pdn)

$(eval $(call stamp,$(TILE)/pnr/4_gpl,$(TILE)/pnr/3_pdn.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/place.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/4_gpl.odb: $(TILE)/pnr/4_gpl.md5
	$(call run,$(TILE),$(TILE_ENV) PLACE_STEP=global,flow/place.tcl,4_gpl)

$(eval $(call stamp,$(TILE)/pnr/4_stitch,$(TILE)/pnr/4_gpl.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/scan_stitch.tcl,$(TILE_ENV)))
$(TILE)/pnr/4_stitch.odb: $(TILE)/pnr/4_stitch.md5
	$(call run,$(TILE),$(TILE_ENV),flow/scan_stitch.tcl,4_stitch)
# The stitch writes the chains beside its database
$(TILE)/pnr/chains.json: $(TILE)/pnr/4_stitch.odb
	@test -f $@

$(eval $(call stamp,$(TILE)/pnr/5_place,$(TILE)/pnr/4_stitch.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/place.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/5_place.odb: $(TILE)/pnr/5_place.md5
	$(call run,$(TILE),$(TILE_ENV) PLACE_STEP=detailed,flow/place.tcl,5_place)

$(eval $(call stamp,$(TILE)/pnr/6_cts,$(TILE)/pnr/5_place.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/cts.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/6_cts.odb: $(TILE)/pnr/6_cts.md5
	$(call run,$(TILE),$(TILE_ENV),flow/cts.tcl,6_cts)

$(eval $(call stamp,$(TILE)/pnr/7_grt,$(TILE)/pnr/6_cts.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/route.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/7_grt.odb: $(TILE)/pnr/7_grt.md5
	$(call run,$(TILE),$(TILE_ENV) ROUTE_STEP=global,flow/route.tcl,7_grt)

$(eval $(call stamp,$(TILE)/pnr/8_route,$(TILE)/pnr/7_grt.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/route.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/8_route.odb: $(TILE)/pnr/8_route.md5
	$(call run,$(TILE),$(TILE_ENV) ROUTE_STEP=detailed,flow/route.tcl,8_route)

$(eval $(call stamp,$(TILE)/pnr/8_eco,$(TILE)/pnr/8_route.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/eco.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/8_eco.odb: $(TILE)/pnr/8_eco.md5
	$(call run,$(TILE),$(TILE_ENV),flow/eco.tcl,8_eco)

$(eval $(call stamp,$(TILE)/pnr/8_spares,$(TILE)/pnr/8_eco.odb $(COMMON_SCRIPTS) flow/spares.tcl,$(TILE_ENV)))
$(TILE)/pnr/8_spares.odb: $(TILE)/pnr/8_spares.md5
	$(call run,$(TILE),$(TILE_ENV),flow/spares.tcl,8_spares)

$(eval $(call stamp,$(TILE)/pnr/9_final,$(TILE)/pnr/8_spares.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/finish.tcl flow/report.tcl,$(TILE_ENV)))
$(TILE)/pnr/9_final.odb $(TILE)/pnr/9_final.def $(TILE)/pnr/9_final.v $(TILE)/pnr/9_final.spef &: $(TILE)/pnr/9_final.md5
	$(call run,$(TILE),$(TILE_ENV),flow/finish.tcl,9_final)

$(eval $(call stamp,$(TILE)/gds/inputs,$(TILE)/pnr/9_final.def flow/gds.py,$(GDS_ENV)))
$(TILE_GDS): $(TILE)/gds/inputs.md5
	$(GDS_ENV) $(PYTHON_EXE) flow/gds.py $(TILE)/pnr/9_final.def $@ 2>&1 | tee $(TILE)/logs/10_gds.log

# Block views of the routed tile, one corner a session
$(eval $(call stamp,$(TILE)/abstract/views,$(TILE)/pnr/9_final.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/abstract.tcl,$(TILE_ENV)))
$(TILE)/abstract/hsr_tile.lef $(TILE)/abstract/hsr_tile_ss.lib &: $(TILE)/abstract/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=ss VIEWS_DIR=$(TILE)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ss)
$(TILE)/abstract/hsr_tile_ff.lib: $(TILE)/abstract/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=ff VIEWS_DIR=$(TILE)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ff)
$(TILE)/abstract/hsr_tile_tt.lib: $(TILE)/abstract/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=tt VIEWS_DIR=$(TILE)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_tt)

# Views of the tile before its spares, for the top's layout
$(eval $(call stamp,$(TILE)/layout_views/views,$(TILE)/pnr/8_eco.odb $(TILE_SDC) $(COMMON_SCRIPTS) flow/abstract.tcl,$(TILE_ENV)))
$(TILE)/layout_views/hsr_tile.lef $(TILE)/layout_views/hsr_tile_ss.lib &: $(TILE)/layout_views/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=ss VIEWS_DIR=$(TILE)/layout_views VIEWS_STAGE=8_eco,flow/abstract.tcl,11_layout_views_ss)
$(TILE)/layout_views/hsr_tile_ff.lib: $(TILE)/layout_views/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=ff VIEWS_DIR=$(TILE)/layout_views VIEWS_STAGE=8_eco,flow/abstract.tcl,11_layout_views_ff)
$(TILE)/layout_views/hsr_tile_tt.lib: $(TILE)/layout_views/views.md5
	$(call run,$(TILE),$(TILE_ENV) CORNERS=tt VIEWS_DIR=$(TILE)/layout_views VIEWS_STAGE=8_eco,flow/abstract.tcl,11_layout_views_tt)

# Top stages
# Every stage times the tiles by their views, so each depends on them.
$(eval $(call stamp,$(TOP)/pnr/1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/top_floorplan.tcl,$(TOP_ENV)))
$(TOP)/pnr/1_floorplan.odb: $(TOP)/pnr/1_floorplan.md5
	$(call run,$(TOP),$(TOP_ENV),flow/top_floorplan.tcl,1_floorplan)

$(eval $(call stamp,$(TOP)/pnr/2_scan,$(TOP)/pnr/1_floorplan.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/scan_swap.tcl,$(TOP_ENV)))
$(TOP)/pnr/2_scan.odb: $(TOP)/pnr/2_scan.md5
	$(call run,$(TOP),$(TOP_ENV),flow/scan_swap.tcl,2_scan)

$(eval $(call stamp,$(TOP)/pnr/3_pdn,$(TOP)/pnr/2_scan.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/top_pdn.tcl,$(TOP_ENV)))
$(TOP)/pnr/3_pdn.odb: $(TOP)/pnr/3_pdn.md5
	$(call run,$(TOP),$(TOP_ENV),flow/top_pdn.tcl,3_pdn)

$(eval $(call stamp,$(TOP)/pnr/4_gpl,$(TOP)/pnr/3_pdn.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/place.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/4_gpl.odb: $(TOP)/pnr/4_gpl.md5
	$(call run,$(TOP),$(TOP_ENV) PLACE_STEP=global,flow/place.tcl,4_gpl)

$(eval $(call stamp,$(TOP)/pnr/4_stitch,$(TOP)/pnr/4_gpl.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/scan_stitch.tcl,$(TOP_ENV)))
$(TOP)/pnr/4_stitch.odb: $(TOP)/pnr/4_stitch.md5
	$(call run,$(TOP),$(TOP_ENV),flow/scan_stitch.tcl,4_stitch)
$(TOP)/pnr/chains.json: $(TOP)/pnr/4_stitch.odb
	@test -f $@

$(eval $(call stamp,$(TOP)/pnr/5_place,$(TOP)/pnr/4_stitch.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/place.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/5_place.odb: $(TOP)/pnr/5_place.md5
	$(call run,$(TOP),$(TOP_ENV) PLACE_STEP=detailed,flow/place.tcl,5_place)

$(eval $(call stamp,$(TOP)/pnr/6_cts,$(TOP)/pnr/5_place.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/cts.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/6_cts.odb: $(TOP)/pnr/6_cts.md5
	$(call run,$(TOP),$(TOP_ENV),flow/cts.tcl,6_cts)

$(eval $(call stamp,$(TOP)/pnr/7_grt,$(TOP)/pnr/6_cts.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/route.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/7_grt.odb: $(TOP)/pnr/7_grt.md5
	$(call run,$(TOP),$(TOP_ENV) ROUTE_STEP=global,flow/route.tcl,7_grt)

$(eval $(call stamp,$(TOP)/pnr/8_route,$(TOP)/pnr/7_grt.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/route.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/8_route.odb: $(TOP)/pnr/8_route.md5
	$(call run,$(TOP),$(TOP_ENV) ROUTE_STEP=detailed,flow/route.tcl,8_route)

$(eval $(call stamp,$(TOP)/pnr/8_eco,$(TOP)/pnr/8_route.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/eco.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/8_eco.odb: $(TOP)/pnr/8_eco.md5
	$(call run,$(TOP),$(TOP_ENV),flow/eco.tcl,8_eco)

$(eval $(call stamp,$(TOP)/pnr/8_spares,$(TOP)/pnr/8_eco.odb $(COMMON_SCRIPTS) flow/spares.tcl,$(TOP_ENV)))
$(TOP)/pnr/8_spares.odb: $(TOP)/pnr/8_spares.md5
	$(call run,$(TOP),$(TOP_ENV),flow/spares.tcl,8_spares)

$(eval $(call stamp,$(TOP)/pnr/9_final,$(TOP)/pnr/8_spares.odb $(TOP_SDC) $(TILE_LAYOUT_VIEWS) $(COMMON_SCRIPTS) flow/finish.tcl flow/report.tcl,$(TOP_ENV)))
$(TOP)/pnr/9_final.odb $(TOP)/pnr/9_final.def $(TOP)/pnr/9_final.v $(TOP)/pnr/9_final.spef &: $(TOP)/pnr/9_final.md5
	$(call run,$(TOP),$(TOP_ENV),flow/finish.tcl,9_final)

# The tiles' own layout goes into the top's GDS
$(eval $(call stamp,$(TOP)/gds/inputs,$(TOP)/pnr/9_final.def $(TILE_GDS) $(word 1,$(TILE_VIEWS)) flow/gds.py,$(GDS_ENV)))
$(TOP_GDS): $(TOP)/gds/inputs.md5
	$(GDS_ENV) MACRO_LEFS=$(word 1,$(TILE_VIEWS)) MACRO_GDS=$(TILE_GDS) \
	$(PYTHON_EXE) flow/gds.py $(TOP)/pnr/9_final.def $@ 2>&1 | tee $(TOP)/logs/10_gds.log

# Block views of the routed top, for the parent that holds it
$(eval $(call stamp,$(TOP)/abstract/views,$(TOP)/pnr/9_final.odb $(TOP_SDC) $(TILE_VIEWS) $(COMMON_SCRIPTS) flow/abstract.tcl,$(TOP_ENV)))
$(TOP)/abstract/hsr_top.lef $(TOP)/abstract/hsr_top_ss.lib &: $(TOP)/abstract/views.md5
	$(call run,$(TOP),$(TOP_ENV) $(FINAL_TILE_VIEWS_ENV) CORNERS=ss VIEWS_DIR=$(TOP)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ss)
$(TOP)/abstract/hsr_top_ff.lib: $(TOP)/abstract/views.md5
	$(call run,$(TOP),$(TOP_ENV) $(FINAL_TILE_VIEWS_ENV) CORNERS=ff VIEWS_DIR=$(TOP)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_ff)
$(TOP)/abstract/hsr_top_tt.lib: $(TOP)/abstract/views.md5
	$(call run,$(TOP),$(TOP_ENV) $(FINAL_TILE_VIEWS_ENV) CORNERS=tt VIEWS_DIR=$(TOP)/abstract VIEWS_STAGE=9_final,flow/abstract.tcl,11_abstract_tt)

# Continuous integration
# The tile through global placement, whose checks fail the run, and scan
# stitching, then the equivalence of the stitched netlist with the RTL.
ci-flow: stitch-tile
	$(MAKE) equiv-tile EQUIV_NETLIST=$(TILE)/pnr/4_stitch.v

# Floorplan and scan targets, on both levels' placed databases
check-floorplan: $(TILE)/pnr/5_place.odb $(TOP)/pnr/5_place.odb
	@mkdir -p $(BUILD)/checks
	$(STAGE_ENV) NUM_THREADS=$(NUM_THREADS) TILE_DIR=$(TILE)/pnr TOP_DIR=$(TOP)/pnr TILE_UTILIZATION=$(TILE_UTILIZATION) \
	TILE_MAX_LAYER=$(TILE_MAX_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/checks/floorplan.log

# The tile alone, as CI places it
check-floorplan-tile: $(TILE)/pnr/5_place.odb
	@mkdir -p $(BUILD)/checks
	$(STAGE_ENV) NUM_THREADS=$(NUM_THREADS) TILE_DIR=$(TILE)/pnr TOP_DIR= TILE_UTILIZATION=$(TILE_UTILIZATION) \
	TILE_MAX_LAYER=$(TILE_MAX_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/checks/floorplan_tile.log

# Pictures of the routed levels
picture-tile: $(TILE)/pnr/9_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TILE)/pnr/9_final.def \
	IMAGE=$(TILE)/reports/9_final.png $(OPENROAD) -no_init -exit flow/picture.tcl

picture-top: $(TOP)/pnr/9_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP)/pnr/9_final.def \
	MACRO_LEFS=$(word 1,$(TILE_VIEWS)) IMAGE=$(TOP)/reports/9_final.png $(OPENROAD) -no_init -exit flow/picture.tcl

# Spare-cell inventory of both levels, with the spares that the ECO used,
# written into doc/, where it is committed
spare-table: $(TILE)/pnr/8_spares.odb $(TOP)/pnr/8_spares.odb $(ECO)/pnr/9_final.odb
	$(PYTHON_EXE) scripts/spare_table.py --tile $(TILE)/reports/spares.tsv --top $(TOP)/reports/spares.tsv \
		--eco-record $(ECO)/reports/eco_$(ECO_NAME).txt --eco $(ECO_NAME) \
		--commit $$(git rev-parse --short HEAD) -o doc/spare_cells.rst

# Scan chain descriptions
# Written from the final databases into doc/, where they are committed.
chains: $(TILE)/pnr/9_final.odb $(TOP)/pnr/9_final.odb $(ECO)/pnr/9_final.odb
	$(STAGE_ENV) DESIGN=hsr_tile CHAIN_DB=$(TILE)/pnr/9_final.odb CHAIN_DESCRIPTION=doc/scan_chains_tile.rst \
	$(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/chain_description.tcl
	$(STAGE_ENV) DESIGN=hsr_top CHAIN_DB=$(TOP)/pnr/9_final.odb TILE_CHAIN_DB=$(TILE)/pnr/9_final.odb \
	CHAIN_DESCRIPTION=doc/scan_chains_top.rst $(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/chain_description.tcl
	$(STAGE_ENV) DESIGN=hsr_top CHAIN_DB=$(ECO)/pnr/9_final.odb TILE_CHAIN_DB=$(TILE)/pnr/9_final.odb \
	CHAIN_DESCRIPTION=doc/scan_chains_top_$(ECO_NAME).rst $(PNR) -threads $(NUM_THREADS) -no_init -exit scripts/chain_description.tcl

# Sign-off of both levels from this build
# Every run and script writes its last line to a .verdict file, and a run
# that fails does not stop the others: the summary at the end fails
# instead. Every run of the top reads the tile's whole-run report (its
# verdict in the level check, its views' power elsewhere), so it waits for
# the tile's whole run. The top's inputs that come from the build
# (bump feed points, and the tile's power in shift, in shift after
# traffic and in the hot column)
# are written into signoff/ before the top's runs. The shift and hot-column
# runs judge power and IR drop only, since every other check is the same as
# in the whole run. The chain descriptions of the hand-off are built first,
# because the whole runs hold the committed ones equal to them. Run it with
# make -j6 to overlap the levels.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the whole runs, after
# a change that moves the main figures
SIGNOFF_RECORD ?=
SIGNOFF_SCRIPTS := check-floorplan check-clocks check-flat-timing scan-flush-tile scan-flush-top scan-patterns-tile scan-patterns-top reset-x-check \
	scan-flush-eco scan-patterns-eco reset-x-check-eco check-flat-timing-eco check-clocks-eco check-floorplan-eco
SIGNOFF_RUNS := hsr_tile hsr_tile-shift hsr_tile-shifttraffic hsr_tile-hotcolumn \
	hsr_top hsr_top-shift hsr_top-shifttraffic hsr_top-hotcolumn hsr_top-prebin
POWER_AND_IR := power,ir
SIGNOFF_FIGURES := $(BUILD)/figures/hsr_top.bumps.toml $(BUILD)/figures/hsr_top-shift.tile.toml \
	$(BUILD)/figures/hsr_top-shifttraffic.tile.toml $(BUILD)/figures/hsr_top-hotcolumn.tile.toml

# $(call signoff_run,name,options): passes on SIGNOFF PASS, or PARTIAL with nothing failed or open
define signoff_run
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff run $(1) $(2)"
	@start=$$SECONDS; \
	signoff run signoff/$(1).toml -D build=$(BUILD) -D core_period_ps=$(CORE_PERIOD_PS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) $(2) \
		> $(SIGNOFF_OUT)/$(1).log 2>&1 || true; \
	echo "$(1): $$((SECONDS - start)) s" >> $(SIGNOFF_OUT)/$(1).log; \
	tail -n 2 $(SIGNOFF_OUT)/$(1).log | head -n 1 > $@; \
	cat $@
endef

HANDOFF_CHAIN_DESCRIPTIONS := $(BUILD)/handoff/hsr_tile/scan/scan_chains_tile.rst \
	$(BUILD)/handoff-work/hsr_top_base/scan_chains_top.rst $(BUILD)/handoff/hsr_top/scan/scan_chains_top.rst

$(SIGNOFF_OUT)/hsr_tile.verdict: $(TILE_GDS) $(TILE_VIEWS) $(word 1,$(HANDOFF_CHAIN_DESCRIPTIONS)) FORCE
	$(call signoff_run,hsr_tile,$(SIGNOFF_RECORD))
$(SIGNOFF_OUT)/hsr_tile-shift.verdict: $(TILE_GDS) $(TILE_VIEWS) FORCE
	$(call signoff_run,hsr_tile-shift,--only $(POWER_AND_IR))
$(SIGNOFF_OUT)/hsr_tile-shifttraffic.verdict: $(TILE_GDS) $(TILE_VIEWS) FORCE
	$(call signoff_run,hsr_tile-shifttraffic,--only $(POWER_AND_IR))
$(SIGNOFF_OUT)/hsr_tile-hotcolumn.verdict: $(TILE_GDS) $(TILE_VIEWS) FORCE
	$(call signoff_run,hsr_tile-hotcolumn,--only $(POWER_AND_IR))

$(SIGNOFF_FIGURES) &: $(TOP)/pnr/3_pdn.odb $(SIGNOFF_OUT)/hsr_tile-shift.verdict $(SIGNOFF_OUT)/hsr_tile-shifttraffic.verdict \
		$(SIGNOFF_OUT)/hsr_tile-hotcolumn.verdict
	$(PYTHON_EXE) scripts/signoff_figures.py --build $(BUILD) --signoff-out $(SIGNOFF_OUT) --commit

$(SIGNOFF_OUT)/hsr_top.verdict: $(TOP_GDS) $(SIGNOFF_FIGURES) $(word 2,$(HANDOFF_CHAIN_DESCRIPTIONS)) $(SIGNOFF_OUT)/hsr_tile.verdict FORCE
	$(call signoff_run,hsr_top,$(SIGNOFF_RECORD))
$(SIGNOFF_OUT)/hsr_top-prebin.verdict: $(ECO)/gds/hsr_top.gds $(ECO)/synth/hsr_top.v $(ECO)/sources.md5 $(SIGNOFF_FIGURES) \
		$(word 3,$(HANDOFF_CHAIN_DESCRIPTIONS)) $(SIGNOFF_OUT)/hsr_tile.verdict FORCE
	$(call signoff_run,hsr_top-prebin,$(SIGNOFF_RECORD))
$(SIGNOFF_OUT)/hsr_top-shift.verdict: $(TOP_GDS) $(SIGNOFF_FIGURES) $(SIGNOFF_OUT)/hsr_tile.verdict FORCE
	$(call signoff_run,hsr_top-shift,--only $(POWER_AND_IR))
$(SIGNOFF_OUT)/hsr_top-shifttraffic.verdict: $(TOP_GDS) $(SIGNOFF_FIGURES) $(SIGNOFF_OUT)/hsr_tile.verdict FORCE
	$(call signoff_run,hsr_top-shifttraffic,--only $(POWER_AND_IR))
$(SIGNOFF_OUT)/hsr_top-hotcolumn.verdict: $(TOP_GDS) $(SIGNOFF_FIGURES) $(SIGNOFF_OUT)/hsr_tile.verdict FORCE
	$(call signoff_run,hsr_top-hotcolumn,--only $(POWER_AND_IR))

# Own scripts, after the layouts they read. They run one after another,
# because each make below checks the stages' content stamps again, and two
# at once would race on the same stamp files.
$(SIGNOFF_OUT)/scripts.verdict: $(TILE_GDS) $(TOP_GDS) $(ECO)/gds/hsr_top.gds FORCE
	@mkdir -p $(SIGNOFF_OUT)
	@for check in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 \
	    && echo "$$check passed" > $(SIGNOFF_OUT)/$$check.verdict \
	    || echo "$$check FAILED, log in $(SIGNOFF_OUT)/$$check.log" > $(SIGNOFF_OUT)/$$check.verdict; \
	  cat $(SIGNOFF_OUT)/$$check.verdict; \
	done > $@

$(SIGNOFF_OUT)/check-ir-sum.verdict: $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/$(run).verdict) FORCE
	@$(MAKE) --no-print-directory check-ir-sum > $(SIGNOFF_OUT)/check-ir-sum.log 2>&1 \
		&& echo "check-ir-sum passed" > $@ || echo "check-ir-sum FAILED, log in $(SIGNOFF_OUT)/check-ir-sum.log" > $@; \
	cat $@

signoff: $(foreach name,$(SIGNOFF_RUNS) check-ir-sum scripts,$(SIGNOFF_OUT)/$(name).verdict)
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$run.verdict); \
	  case "$$run" in *-*) pattern='^SIGNOFF (PASS|PARTIAL)' ;; *) pattern='^SIGNOFF PASS' ;; esac; \
	  echo "$$run: $$verdict"; \
	  echo "$$verdict" | grep -v -E 'open:|failed:' | grep -q -E "$$pattern" || failed="$$failed $$run"; \
	done; \
	for check in check-ir-sum $(SIGNOFF_SCRIPTS); do \
	  cat $(SIGNOFF_OUT)/$$check.verdict; \
	  grep -q "^$$check passed$$" $(SIGNOFF_OUT)/$$check.verdict || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed"

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/checks

-include eco/eco.mk
-include handoff.mk
