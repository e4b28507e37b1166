# Checks of the targets that sign-off does not judge, included by the Makefile
#
# The floorplan check is the Makefile's check-floorplan, which judges the
# newest database of each level that is no older than its placement.

CHECKS_OUT ?= $(BUILD)/checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) RESULTS_DIR=$(CHECKS_OUT) REPORTS_DIR=$(CHECKS_OUT)
CHECK_RUN = $(PNR) -threads $(NUM_THREADS) -no_init -exit

# Final layouts of both levels
CHECK_TILE_DB ?= $(BUILD)/hsr_tile/pnr/9_final.odb
CHECK_TILE_NETLIST ?= $(BUILD)/hsr_tile/pnr/9_final.v
CHECK_TILE_SPEF ?= $(BUILD)/hsr_tile/pnr/9_final.spef
CHECK_TOP_NETLIST ?= $(BUILD)/hsr_top/pnr/9_final.v
CHECK_TOP_SPEF ?= $(BUILD)/hsr_top/pnr/9_final.spef
HIERARCHY_ENV = TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEF=$(CHECK_TILE_SPEF)

# Sign-off reports with the IR drop of each level: functional, shift (the
# bound), shift after traffic and hot column
IR_FUNC_REPORTS ?= $(BUILD)/signoff/hsr_tile/report.json $(BUILD)/signoff/hsr_top/report.json
IR_SHIFT_REPORTS ?= $(BUILD)/signoff/hsr_tile-shift/report.json $(BUILD)/signoff/hsr_top-shift/report.json
IR_SHIFT_TRAFFIC_REPORTS ?= $(BUILD)/signoff/hsr_tile-shifttraffic/report.json $(BUILD)/signoff/hsr_top-shifttraffic/report.json
IR_HOT_REPORTS ?= $(BUILD)/signoff/hsr_tile-hotcolumn/report.json $(BUILD)/signoff/hsr_top-hotcolumn/report.json

# Lower limits for a run that must fail, such as CLOCK_LIMITS="TILE_SKEW_PS=10"
CLOCK_LIMITS ?=

.PHONY: check-clocks check-flat-timing check-ir-sum shift-toggles power-tables hold-classes test-checks

# Insertion delay and skew, in the tile and over the hierarchy
check-clocks: $(CHECK_TILE_DB) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(CHECK_ENV) $(CLOCK_LIMITS) LEVEL=tile DESIGN=hsr_tile SDC_FILE=constraints/hsr_tile.sdc \
		TILE_DB=$(CHECK_TILE_DB) TILE_SPEF=$(CHECK_TILE_SPEF) \
		$(CHECK_RUN) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clocks_tile.log || status=1; \
	$(CHECK_ENV) $(CLOCK_LIMITS) LEVEL=hierarchy DESIGN=hsr_top SDC_FILE=constraints/hsr_top.sdc $(HIERARCHY_ENV) \
		$(CHECK_RUN) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clocks_hierarchy.log || status=1; \
	exit $$status

# Setup and hold of the flat hierarchy in every mode and corner
check-flat-timing: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) DESIGN=hsr_top SDC_FILE=constraints/hsr_top.sdc $(HIERARCHY_ENV) \
		$(CHECK_RUN) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_OUT)/flat_timing.log

# IR drop of the two levels added up
check-ir-sum:
	$(PYTHON_EXE) scripts/ir_sum.py --func $(IR_FUNC_REPORTS) --shift $(IR_SHIFT_REPORTS) \
		--shifttraffic $(IR_SHIFT_TRAFFIC_REPORTS) --hotcolumn $(IR_HOT_REPORTS)

# Share of flops toggling in a shift cycle, from the shift runs' activity
shift-toggles:
	$(PYTHON_EXE) scripts/shift_toggles.py --period-ns 4.0 \
		$(foreach run,hsr_tile-shift hsr_top-shift hsr_tile-shifttraffic hsr_top-shifttraffic,$(BUILD)/signoff/$(run)/activity/activity.tcl)

# Hold buffers of each level's final layout by the pins they protect, from
# the layouts as they stand (nothing is rebuilt)
hold-classes:
	@for level in hsr_tile hsr_top; do \
		DB=$(BUILD)/$$level/pnr/9_final.odb LEVEL=$$level $(CHECK_RUN) scripts/hold_classes.tcl 2>&1 | grep -v '^read\|^generated' || exit 1; \
	done

# Power by cell kind, stage and master in each power run: the tile, the
# top's own cells, and the block with its tiles
POWER_RUNS ?= :workload -shift:shift\ bound -shifttraffic:shift\ after\ traffic -hotcolumn:hot\ column
power-tables:
	@for run in $(POWER_RUNS); do \
		suffix=$${run%%:*}; label=$${run#*:}; \
		$(PYTHON_EXE) scripts/power_by_kind.py --masters 8 "hsr_tile $$label=$(BUILD)/signoff/hsr_tile$$suffix/power/instances.tsv" \
			"hsr_top own cells, $$label=$(BUILD)/signoff/hsr_top$$suffix/power/instances.tsv" || exit 1; \
		$(PYTHON_EXE) scripts/power_by_kind.py --masters 8 --tile $(BUILD)/signoff/hsr_tile$$suffix/power/instances.tsv \
			"block, $$label=$(BUILD)/signoff/hsr_top$$suffix/power/instances.tsv" || exit 1; \
	done

# Worst setup and hold of each mode and corner, from the sign-off reports
# as they stand (nothing is rebuilt). The prebin report is shown when it
# exists, and a report named in SLACK_REPORTS that is missing fails.
SLACK_REPORTS ?= $(BUILD)/signoff/hsr_tile/report.json $(BUILD)/signoff/hsr_top/report.json \
	$(wildcard $(BUILD)/signoff/hsr_top-prebin/report.json)
.PHONY: slack-tables
slack-tables:
	@$(PYTHON_EXE) scripts/slack_table.py $(SLACK_REPORTS)

# Each check above failing on purpose: faults in copies of the placed or
# routed databases, and made-up IR reports whose drops add up too high or
# whose power comes from the wrong run (a shift bound taken from the run
# after traffic among them), shift activity that can't be read, power
# tables that can't be read, build figures from the wrong run or
# without a rail's bumps, and slack reports that are missing, have no
# figures, lack setup or hold in a mode and corner, or can't be read
test-checks: $(BUILD)/hsr_tile/pnr/5_place.odb $(BUILD)/hsr_top/pnr/5_place.odb
	$(CHECK_ENV) PNR="$(PNR)" TILE_DIR=$(BUILD)/hsr_tile/pnr TOP_DIR=$(BUILD)/hsr_top/pnr OUT=$(CHECKS_OUT)/faults \
		TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_MAX_LAYER=$(TILE_MAX_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
		tests/checks/floorplan_faults.sh
	! $(PYTHON_EXE) scripts/ir_sum.py \
		--func tests/cases/ir_sum/hsr_tile/report.json tests/cases/ir_sum/hsr_top/report.json \
		--shift tests/cases/ir_sum/hsr_tile-shift/report.json tests/cases/ir_sum/hsr_top-shift/report.json \
		--hotcolumn tests/cases/ir_sum/hsr_tile-hotcolumn/report.json tests/cases/ir_sum/hsr_top-hotcolumn/report.json
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON_EXE) scripts/ir_sum.py \
		--func tests/cases/ir_sum_bound/hsr_tile/report.json tests/cases/ir_sum_bound/hsr_top/report.json \
		--shift tests/cases/ir_sum_bound/hsr_tile-shift/report.json tests/cases/ir_sum_bound/hsr_top-shift/report.json \
		--hotcolumn tests/cases/ir_sum_bound/hsr_tile-hotcolumn/report.json tests/cases/ir_sum_bound/hsr_top-hotcolumn/report.json \
		> $(CHECKS_OUT)/ir_sum_bound.log
	grep -q '^FAIL shift hsr_tile: .* has the power of the run .*shift_traffic' $(CHECKS_OUT)/ir_sum_bound.log
	for activity in tests/cases/shift_toggles/*.tcl; do \
		! $(PYTHON_EXE) scripts/shift_toggles.py $$activity || exit 1; \
	done
	for table in tests/cases/power_by_kind/*.tsv; do \
		! $(PYTHON_EXE) scripts/power_by_kind.py "case=$$table" || exit 1; \
	done
	for case in tests/cases/signoff_figures/*/; do \
		! $(PYTHON_EXE) scripts/signoff_figures.py --build $$case --signoff-out $$case/signoff || exit 1; \
	done
	! $(PYTHON_EXE) scripts/slack_table.py tests/cases/slack_table/missing/report.json
	! $(PYTHON_EXE) scripts/slack_table.py tests/cases/slack_table/no_figures/report.json
	! $(PYTHON_EXE) scripts/slack_table.py tests/cases/slack_table/setup_without_hold/report.json
	! $(PYTHON_EXE) scripts/slack_table.py tests/cases/slack_table/hold_without_setup/report.json
	! $(PYTHON_EXE) scripts/slack_table.py tests/cases/slack_table/unparsable/report.json
