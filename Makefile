-include project.mk
include tools/tools.mk

LEVELS := hpm_slice hpm_copy hpm_top
LEVEL ?= hpm_slice
THREADS ?= 4
BUILD := build
# sources of the release: the frozen rtl, tb and model folders with the releases' patches applied
SRC := $(BUILD)/src
PYTHON ?= python3
STAMP := $(PYTHON) flow/stamp.py
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))

hpm_slice_RTL := $(addprefix $(SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)))
hpm_slice_MACROS := fakeregfile_64x64
hpm_slice_BOXES :=
hpm_slice_BLOCKS :=

hpm_copy_RTL := $(addprefix $(SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/copy/*.sv)))
hpm_copy_MACROS := fakeregfile_128x64
hpm_copy_BOXES :=
hpm_copy_BLOCKS :=

# last stage of each level
hpm_slice_LAST := final
hpm_copy_LAST := final
hpm_top_LAST := final

# partitions as black boxes
hpm_top_RTL := $(addprefix $(SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/hpm_slice.sv rtl/copy/hpm_copy.sv)
hpm_top_MACROS := fakeram_256x128 fakeram_256x64
hpm_top_GDS := $(BUILD)/hpm_slice/final/hpm_slice.gds $(BUILD)/hpm_copy/final/hpm_copy.gds
hpm_top_BOXES := hpm_slice hpm_copy
# the top is placed with abstracts of the partitions' placements (ideal clocks, as its own) and
# timed from its clock tree on with the views of their routed databases.
hpm_top_BLOCKS := $(BUILD)/hpm_slice/abstract/hpm_slice.lef $(BUILD)/hpm_slice/abstract/hpm_slice_slow.lib \
	$(BUILD)/hpm_copy/abstract/hpm_copy.lef $(BUILD)/hpm_copy/abstract/hpm_copy_slow.lib
# the partitions' port budgets, which the top's flow holds its side of each partition port to
hpm_top_BUDGETS := $(BUILD)/hpm_top/budgets.tcl flow/budgets.tcl
hpm_top_CORNER_BLOCKS := $(BUILD)/hpm_slice/views/hpm_slice.lef $(BUILD)/hpm_slice/views/hpm_slice_slow.lib \
	$(BUILD)/hpm_slice/views/hpm_slice_fast.lib $(BUILD)/hpm_copy/views/hpm_copy.lef \
	$(BUILD)/hpm_copy/views/hpm_copy_slow.lib $(BUILD)/hpm_copy/views/hpm_copy_fast.lib \
	$(BUILD)/hpm_slice/final/clocks.tsv $(BUILD)/hpm_copy/final/clocks.tsv

LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# routed pictures leave out M8 and M9, whose power straps would cover the rest.
PICTURE_LAYERS := 19 20 30 40 50 60 70 235
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: all synth floorplan place cts route views check equivalence early picture $(LEVELS) FORCE
all: $(LEVELS)
synth floorplan place cts route views check equivalence early picture: %: $(LEVEL)-%

# each stage depends on a hash stamp of its inputs, so that it runs again only when their content
# changes.
define level_rules

$(1): $(1)-$$($(1)_LAST)
	$$(if $$(filter final,$$($(1)_LAST)),$(PYTHON) scripts/layout_gate.py $(1))
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-abstract $(1)-views $(1)-check $(1)-equivalence $(1)-early $(1)-picture

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(BUILD)/$(1)/synth/inputs.sha: $(SRC)/patched FORCE
	@$(STAMP) $$@ $$($(1)_RTL) tools/synth.tcl constraints/$(1)_func.sdc -- "$$($(1)_MACROS)" "$$($(1)_BOXES)"
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth)

$(1)-floorplan: $(BUILD)/$(1)/floorplan/$(1).odb
$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $$($(1)_BLOCKS) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth/$(1).v $$($(1)_BLOCKS) flow/common.tcl flow/settings/$(1).tcl \
		flow/floorplan.tcl flow/floorplan.py flow/grid.tcl flow/scan_swap.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call layout,$(1),floorplan)

$(1)-place: $(BUILD)/$(1)/place/$(1).odb
$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb FORCE $$($(1)_BUDGETS)
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(BUILD)/$(1)/floorplan/$(1).odb $$($(1)_BLOCKS) flow/common.tcl flow/settings/$(1).tcl \
		flow/place.tcl flow/scan_stitch.tcl flow/report.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	$$(call layout,$(1),place)

$(1)-cts: $(BUILD)/$(1)/cts/$(1).odb
$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).odb $$($(1)_CORNER_BLOCKS) FORCE $$($(1)_BUDGETS)
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(BUILD)/$(1)/place/$(1).odb $$($(1)_CORNER_BLOCKS) flow/common.tcl flow/settings/$(1).tcl \
		flow/cts.tcl flow/macro_clock.tcl flow/clock_trunk.tcl flow/pass_through.tcl flow/report.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha
	$$(call layout,$(1),cts)

$(1)-route: $(BUILD)/$(1)/route/$(1).odb
$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/$(1).odb $$($(1)_CORNER_BLOCKS) FORCE $$($(1)_BUDGETS)
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(BUILD)/$(1)/cts/$(1).odb $$($(1)_CORNER_BLOCKS) flow/common.tcl flow/settings/$(1).tcl \
		flow/route.tcl flow/clock_trunk.tcl flow/macro_clock.tcl flow/pass_through.tcl flow/report.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	$$(call layout,$(1),route)

# routed repair
$(1)-eco: $(BUILD)/$(1)/eco/$(1).odb
$(BUILD)/$(1)/eco/inputs.sha: $(BUILD)/$(1)/route/$(1).odb $$($(1)_CORNER_BLOCKS) FORCE $$($(1)_BUDGETS)
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(BUILD)/$(1)/route/$(1).odb $$($(1)_CORNER_BLOCKS) flow/common.tcl flow/settings/$(1).tcl \
		flow/eco.tcl flow/clock_trunk.tcl flow/macro_clock.tcl flow/pass_through.tcl flow/report.tcl tools/stage.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/eco/inputs.sha
	$$(call layout,$(1),eco)

# final files and GDS
$(1)-final: $(BUILD)/$(1)/final/$(1).gds
$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/eco/$(1).odb $$($(1)_CORNER_BLOCKS) $$($(1)_GDS) FORCE $$($(1)_BUDGETS)
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(BUILD)/$(1)/eco/$(1).odb $$($(1)_CORNER_BLOCKS) $$($(1)_GDS) flow/common.tcl \
		flow/settings/$(1).tcl flow/final.tcl flow/report.tcl flow/gds_merge.py constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha
	$$(call layout,$(1),final)
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(BUILD)/$(1)/final/$(1).def $$@ --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef) \
			$$(filter %.lef,$$($(1)_CORNER_BLOCKS)) \
		--gds $(CELL_GDS) $$($(1)_GDS) --allow-empty 'fake.*' --blocks $$($(1)_BOXES) > $(BUILD)/$(1)/final/gds.log 2>&1
	$(KLAYOUT_PYTHON) flow/gds_picture.py $$@ $(BUILD)/$(1)/final/$(1).png --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--width 1400 --layers $(PICTURE_LAYERS)

# checks and early sign-off
$(1)-check: $(BUILD)/$(1)/place/$(1).odb
	$(PYTHON) scripts/check_floorplan.py $(1) $(BUILD)/$(1)/place/$(1).def
$(1)-equivalence: $(BUILD)/$(1)/$$($(1)_LAST)/$(1).odb
	$$(call equivalence,$(1),$(BUILD)/$(1)/$$($(1)_LAST)/$(1).v)
$(1)-early: $(BUILD)/$(1)/place/$(1).odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place/$(1).def --out $(BUILD)/early/$(1)

# placement picture
$(1)-picture: $(BUILD)/$(1)/place/$(1).odb
	$(PYTHON) flow/picture.py $(BUILD)/$(1)/place/$(1).def $(BUILD)/$(1)/place/$(1).png $(CELL_LEFS) \
		$$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef) $$(filter %.lef,$$($(1)_BLOCKS)) \
		--congestion $(BUILD)/$(1)/place/congestion.rpt

$(1)-abstract: $(BUILD)/$(1)/abstract/$(1).lef
$(BUILD)/$(1)/abstract/inputs.sha: $(BUILD)/$(1)/place/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place/$(1).odb flow/common.tcl flow/views.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/inputs.sha
	$$(call views,$(1),place,abstract,slow)
	$$(call views,$(1),place,abstract,typical)
	$$(call views,$(1),place,abstract,fast)

$(1)-views: $(BUILD)/$(1)/views/$(1).lef
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).gds FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef flow/common.tcl flow/views.tcl \
		constraints/$(1)_func.sdc -- $(THREADS)
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sha
	$$(call views,$(1),final,views,slow)
	$$(call views,$(1),final,views,typical)
	$$(call views,$(1),final,views,fast)

endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition clock reports
$(foreach level,hpm_slice hpm_copy,$(eval $(BUILD)/$(level)/final/clocks.tsv: $(BUILD)/$(level)/final/$(level).odb))

# libraries written with the LEF
define view_files
$(foreach corner,slow typical fast,$(BUILD)/$(1)/$(2)/$(1)_$(corner).lib): $(BUILD)/$(1)/$(2)/$(1).lef
endef
# the partitions' budgets for the top's flow, from their sign-off configurations
$(BUILD)/hpm_top/budgets.tcl: scripts/partition_budgets.py scripts/flat_budgets.py signoff/hpm_slice.toml signoff/hpm_copy.toml
	@mkdir -p $(@D)
	$(PYTHON) scripts/partition_budgets.py hpm_slice=signoff/hpm_slice.toml hpm_copy=signoff/hpm_copy.toml > $@.new
	mv $@.new $@

$(foreach level,hpm_slice hpm_copy,$(foreach dir,abstract views,$(eval $(call view_files,$(level),$(dir)))))

# floorplan check, bad input
.PHONY: test-check-floorplan
test-check-floorplan:
	! $(PYTHON) scripts/check_floorplan.py bad tests/cases/floorplan_bad/bad.def \
		--settings tests/cases/floorplan_bad/settings.tcl --limits tests/cases/floorplan_bad/limits.toml \
		--objects tests/cases/floorplan_bad/none

# checks beside sign-off
.PHONY: checks scan xcheck figures layout-figures test-checks
checks: scan xcheck figures layout-figures
scan: $(foreach level,$(LEVELS),$(level)-scan)
hpm_slice-scan hpm_slice-layout-figures: $(BUILD)/hpm_slice/place/hpm_slice.odb
hpm_copy-scan hpm_copy-layout-figures: $(BUILD)/hpm_copy/place/hpm_copy.odb
hpm_slice-scan hpm_copy-scan:
	THREADS=$(THREADS) tools/scan_shift.sh $(@:-scan=) $(BUILD)/checks/scan/$(@:-scan=)
hpm_top-scan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/$(level).odb)
	THREADS=$(THREADS) tools/scan_shift.sh hpm_top $(BUILD)/checks/scan/hpm_top
xcheck:
	THREADS=$(THREADS) tools/xcheck.sh $(BUILD)/checks/xcheck
figures:
	$(PYTHON) scripts/figures.py $(BUILD)/signoff/hpm_top
layout-figures: $(foreach level,$(LEVELS),$(level)-layout-figures)
hpm_slice-layout-figures hpm_copy-layout-figures:
	$(PYTHON) scripts/layout_figures.py $(@:-layout-figures=)
hpm_top-layout-figures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/$(level).odb)
	$(PYTHON) scripts/layout_figures.py hpm_top --partition-def hpm_slice=$(BUILD)/hpm_slice/place/hpm_slice.def \
		--partition-def hpm_copy=$(BUILD)/hpm_copy/place/hpm_copy.def

# checks on bad inputs
test-checks:
	! THREADS=$(THREADS) tools/scan_shift.sh hpm_copy $(BUILD)/checks/bad/scan --netlist tests/cases/scan_bad/hpm_copy.v \
		--order tests/cases/scan_bad/scan_chains.tsv
	! THREADS=$(THREADS) tools/xcheck.sh $(BUILD)/checks/bad/xcheck --replace tests/cases/xcheck_bad/hpm_sync.sv
	! $(PYTHON) scripts/figures.py tests/cases/figures_bad
	mkdir -p $(BUILD)/checks/bad
	$(PYTHON) scripts/power_table.py hpm_slice=tests/cases/power_table_bad/complete.json \
		hpm_copy=tests/cases/power_table_bad/no_leakage.json > $(BUILD)/checks/bad/power_table.txt; test $$? -eq 1
	test ! -s $(BUILD)/checks/bad/power_table.txt
	! $(PYTHON) scripts/layout_figures.py hpm_slice --placed tests/cases/layout_bad/part.def \
		--floorplan tests/cases/layout_bad/part_floorplan.def --synth tests/cases/layout_bad/part.v \
		--settings tests/cases/layout_bad/settings.tcl
	! $(PYTHON) scripts/layout_figures.py hpm_top --placed tests/cases/layout_bad/top.def \
		--floorplan tests/cases/layout_bad/top_floorplan.def --synth tests/cases/layout_bad/top.v \
		--settings tests/cases/layout_bad/settings.tcl --lef tests/cases/layout_bad/block.lef
	$(PYTHON) scripts/layout_figures.py hpm_slice --final tests/cases/layout_bad/part.def \
		--floorplan tests/cases/layout_bad/part_floorplan.def --synth tests/cases/layout_bad/part.v \
		--settings tests/cases/layout_bad/settings.tcl --spares tests/cases/layout_bad/spares.tsv \
		> $(BUILD)/checks/bad/spares.txt; test $$? -eq 1
	grep -q 'missing spare inverter11 ' $(BUILD)/checks/bad/spares.txt
	$(PYTHON) scripts/ir_grid.py --config tests/cases/ir_grid_bad/top.toml --runs tests/cases/ir_grid_bad/runs; test $$? -eq 1
	$(PYTHON) scripts/ir_grid.py --config tests/cases/ir_grid_bad/offgrid.toml --top top --runs tests/cases/ir_grid_bad/runs; \
		test $$? -eq 2
	$(PYTHON) scripts/ir_grid.py --config tests/cases/ir_grid_floating/top.toml --runs tests/cases/ir_grid_floating/runs; \
		test $$? -eq 3
	$(PYTHON) scripts/ir_grid.py --config tests/cases/ir_grid_good/top.toml --top top --runs tests/cases/ir_grid_bad/runs
	$(PYTHON) scripts/scan_paths.py tests/cases/scan_paths_bad/partition.v; test $$? -eq 1
	$(PYTHON) scripts/flat_budgets.py tests/cases/flat_budgets_bad/slow; test $$? -eq 1
	$(PYTHON) scripts/flat_budgets.py tests/cases/flat_budgets_bad/slow tests/cases/flat_func_bad/fast_met \
		> /dev/null 2> $(BUILD)/checks/bad/flat_budgets.txt; test $$? -eq 1
	grep -q 'hpm_copy input rd_ret_data: margin -25.0 ps' $(BUILD)/checks/bad/flat_budgets.txt
	$(PYTHON) scripts/flat_budgets.py tests/cases/flat_func_bad/slow_met tests/cases/flat_func_bad/fast_met > /dev/null
	$(PYTHON) scripts/flat_budgets.py tests/cases/flat_func_bad/slow tests/cases/flat_func_bad/fast \
		> /dev/null 2> $(BUILD)/checks/bad/flat_func.txt; test $$? -eq 1
	test $$(grep -c ' is negative$$' $(BUILD)/checks/bad/flat_func.txt) -eq 3
	for case in 'slow_setup fast_met setup_wns_ps' 'slow_hold fast_met hold_wns_ps' 'slow_met fast hold_wns_ps'; do \
		set -- $$case; \
		$(PYTHON) scripts/flat_budgets.py tests/cases/flat_func_bad/$$1 tests/cases/flat_func_bad/$$2 \
			> /dev/null 2> $(BUILD)/checks/bad/flat_func.txt; \
		test $$? -eq 1 && grep -q "$$3 -[0-9.]* is negative" $(BUILD)/checks/bad/flat_func.txt || exit 1; done
	$(PYTHON) scripts/flat_budgets.py tests/cases/flat_func_bad/slow_met tests/cases/flat_func_bad/fast_no_hold \
		> /dev/null 2> $(BUILD)/checks/bad/flat_func.txt; test $$? -eq 1
	grep -q 'fast_no_hold/summary.txt: no hold_wns_ps' $(BUILD)/checks/bad/flat_func.txt
	mkdir -p $(BUILD)/handoff/bad
	$(PYTHON) scripts/pin_order.py tests/cases/handoff_bad/swapped.lef tests/cases/handoff_bad/hpm_top.sv \
		--macros tests/cases/handoff_bad/macros.tsv --layers M1 --out $(BUILD)/handoff/bad/pins.csv; test $$? -eq 3
	$(PYTHON) scripts/pin_order.py tests/cases/handoff_bad/open.lef tests/cases/handoff_bad/hpm_top.sv \
		--macros tests/cases/handoff_bad/macros.tsv --layers M1 --out $(BUILD)/handoff/bad/pins.csv; test $$? -eq 4
	$(PYTHON) scripts/handoff_manifest.py inputs tests/cases/handoff_bad tests/cases/handoff_bad/stale.sha; test $$? -eq 2
	$(PYTHON) scripts/handoff_manifest.py write tests/cases/handoff_bad/partial; test $$? -eq 3
	$(KLAYOUT_PYTHON) tests/cases/handoff_bad/two_tops.py $(BUILD)/handoff/bad/two_tops.gds
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(BUILD)/handoff/bad/two_tops.gds --top hpm_top \
		--def tests/cases/handoff_bad/top.def --allow-empty 'fake.*'; test $$? -eq 2
	$(PYTHON) scripts/liberty_vs_flat.py --slow tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_slow --fast tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_fast --sdc tests/cases/handoff_bad/model.sdc --tolerance 10; test $$? -eq 3
	$(PYTHON) scripts/liberty_vs_flat.py --slow tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_slow --fast tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_fast --sdc tests/cases/handoff_bad/driver.sdc --tolerance 10; test $$? -eq 1
	$(PYTHON) scripts/liberty_vs_flat.py --slow tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_slow --fast tests/cases/handoff_bad/model.lib tests/cases/handoff_bad/clock.txt \
		tests/cases/handoff_bad/flat_fast --sdc tests/cases/handoff_bad/driver.sdc --tolerance 10 \
		--driver-slow tests/cases/handoff_bad/driver_slow.lib --driver-fast tests/cases/handoff_bad/driver_fast.lib \
		> $(BUILD)/handoff/bad/driver.txt; test $$? -eq 3
	grep -q 'most optimistic port of the model: setup w_reg_ack, +12.8 ps' $(BUILD)/handoff/bad/driver.txt
	$(PYTHON) scripts/handoff_budgets.py tests/cases/handoff_bad/budgets.txt tests/cases/handoff_bad/none.rst --run bad; \
		test $$? -eq 1
	$(PYTHON) scripts/flat_slack.py tests/cases/flat_shift_bad/slow_met tests/cases/flat_shift_bad/fast_met
	! $(PYTHON) scripts/flat_slack.py tests/cases/flat_shift_bad/slow tests/cases/flat_shift_bad/fast_met
	! $(PYTHON) scripts/flat_slack.py tests/cases/flat_shift_bad/slow_met tests/cases/flat_shift_bad/fast
	! $(PYTHON) scripts/flat_slack.py tests/cases/flat_shift_bad/slow_hold tests/cases/flat_shift_bad/fast_met
	! $(PYTHON) scripts/flat_slack.py tests/cases/flat_shift_bad/slow_met tests/cases/flat_shift_bad/fast_no_hold
	$(PYTHON) scripts/release_digests.py tests/cases/release_digests_bad/record.rst \
		other.gds=tests/cases/release_digests_bad/block.gds; test $$? -eq 1
	$(PYTHON) scripts/release_digests.py tests/cases/release_digests_bad/record.rst \
		none.gds=tests/cases/release_digests_bad/block.gds; test $$? -eq 2
	for list in short_line missing_column bad_latency gate_mismatch; do \
		! $(PYTHON) scripts/clock_report.py tests/cases/clock_report_bad/$$list.tsv || exit 1; done
	$(PYTHON) scripts/spare_inventory.py spare_case --def tests/cases/spare_inventory_bad/good.def --lef $(CELL_LEFS) \
		--plan tests/cases/spare_inventory_bad/plan.toml
	mkdir -p $(BUILD)/checks/bad
	for fault in missing_group:farther floating:floating tie_overload:loads loaded_output:outputs; do \
		$(PYTHON) scripts/spare_inventory.py spare_case --def tests/cases/spare_inventory_bad/$${fault%:*}.def \
			--lef $(CELL_LEFS) --plan tests/cases/spare_inventory_bad/plan.toml \
			> /dev/null 2> $(BUILD)/checks/bad/spare_$${fault%:*}.txt; \
		test $$? -eq 1 && grep -q $${fault#*:} $(BUILD)/checks/bad/spare_$${fault%:*}.txt || exit 1; done
	$(PYTHON) scripts/spare_inventory.py spare_case --def tests/cases/spare_inventory_bad/truncated.def --lef $(CELL_LEFS) \
		--plan tests/cases/spare_inventory_bad/plan.toml; test $$? -eq 2
	for case in old weak_hold; do \
		$(PYTHON) scripts/memory_derate.py --lib-dir $(PLATFORM_DIR)/lib/NLDM \
			--sdc tests/cases/memory_derate_bad/$$case.sdc=fakeregfile_64x64 > $(BUILD)/checks/bad/derate_$$case.txt; \
		test $$? -eq 1 && grep -q FAIL $(BUILD)/checks/bad/derate_$$case.txt || exit 1; done
	$(PYTHON) scripts/memory_derate.py --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		--flat tests/cases/memory_derate_bad/flat.tcl=fakeregfile_64x64 > /dev/null; test $$? -eq 1
	$(PYTHON) scripts/memory_derate.py --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		--sdc tests/cases/memory_derate_bad/garbled.sdc=fakeregfile_64x64 > /dev/null; test $$? -eq 2

# flat timing, budgets and clocks
.PHONY: flat-timing clock-report ir-grid
flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).odb)
	mkdir -p $(BUILD)/flat/slow $(BUILD)/flat/fast $(BUILD)/flat/shift_slow $(BUILD)/flat/shift_fast
	$(call flat_timing,slow,$(BUILD)/flat/slow)
	$(call flat_timing,fast,$(BUILD)/flat/fast)
	$(call flat_timing,slow,$(BUILD)/flat/shift_slow,shift)
	$(call flat_timing,fast,$(BUILD)/flat/shift_fast,shift)
	$(PYTHON) scripts/flat_budgets.py $(BUILD)/flat/slow $(BUILD)/flat/fast > $(BUILD)/flat/budgets.txt; \
		status=$$?; cat $(BUILD)/flat/budgets.txt; exit $$status
	$(PYTHON) scripts/flat_slack.py $(BUILD)/flat/shift_slow $(BUILD)/flat/shift_fast
clock-report:
	$(PYTHON) scripts/clock_report.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/clocks.tsv) \
		$(BUILD)/flat/slow/clocks.tsv $(BUILD)/flat/fast/clocks.tsv > $(BUILD)/flat/clocks.txt; \
		status=$$?; cat $(BUILD)/flat/clocks.txt; exit $$status
# static IR drop
ir-grid:
	mkdir -p $(BUILD)/flat
	$(PYTHON) scripts/ir_grid.py --config signoff/hpm_top.toml --runs $(BUILD)/signoff --out $(BUILD)/flat/ir_grid

# the top's false path on the partitions' scan inputs holds only while they reach nothing but scan pins.
.PHONY: scan-paths
scan-paths:
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/scan_paths.py $(foreach level,hpm_slice hpm_copy,$(BUILD)/$(level)/final/$(level).v) \
		> $(BUILD)/checks/scan_paths.txt 2>&1; status=$$?; cat $(BUILD)/checks/scan_paths.txt; exit $$status

# the README's picture of the top: partitions outlined, memories filled, the top's own upper wires
README_PICTURE_LEFS := $(foreach macro,$(hpm_top_MACROS) $(hpm_slice_MACROS) $(hpm_copy_MACROS),$(LEF_DIR)/$(macro).lef)
.PHONY: readme-picture
readme-picture: $(BUILD)/hpm_top/final/hpm_top.gds
	$(KLAYOUT_PYTHON) flow/readme_picture.py $(BUILD)/hpm_top/final/hpm_top.gds doc/images/hpm_top_readme.png \
		--def $(BUILD)/hpm_top/final/hpm_top.def --lef $(README_PICTURE_LEFS)

# hand-off to chip integration
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-compare release-handoff release-handoff-compare
handoff: spare-handoff
handoff-compare: spare-handoff-compare

release-handoff:
	$(PYTHON) scripts/handoff_manifest.py inputs $(BUILD) $(BUILD)/hpm_slice/views/inputs.sha \
		$(BUILD)/hpm_copy/views/inputs.sha $(BUILD)/hpm_top/final/inputs.sha
	rm -rf $(HANDOFF)/work $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/manifest.tsv \
		$(HANDOFF)/README.rst $(HANDOFF)/hpm_top*
	mkdir -p $(HANDOFF)/work $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	$(call handoff_views,hpm_top,slow,$(HANDOFF))
	$(call handoff_views,hpm_top,typical,$(HANDOFF))
	$(call handoff_views,hpm_top,fast,$(HANDOFF))
	$(foreach level,$(LEVELS),$(foreach mode,func shift,$(call handoff_constraints,$(level),$(mode),$(HANDOFF)) && )) true
	$(PYTHON) scripts/pin_order.py $(HANDOFF)/hpm_top.lef $(SRC)/rtl/top/hpm_top.sv --macros $(HANDOFF)/work/macros.tsv \
		--out $(HANDOFF)/hpm_top_pins.csv
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(BUILD)/hpm_top/final/hpm_top.gds --top hpm_top \
		--def $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).def) \
		--block $(foreach level,hpm_slice hpm_copy,$(level)=$(BUILD)/$(level)/final/$(level).gds) --allow-empty 'fake.*'
	cp $(BUILD)/hpm_top/final/hpm_top.gds $(HANDOFF)/hpm_top.gds
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/final/$(level).v $(HANDOFF)/netlist/ && \
		cp $(BUILD)/$(level)/final/$(level).spef $(HANDOFF)/spef/ && ) true
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF) 1.0

# input driver libraries
DRIVER_LIB_SLOW := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

# the model may be optimistic at a port by at most the hold uncertainty (10 ps).
release-handoff-compare: release-handoff
	mkdir -p $(HANDOFF)/flat/slow $(HANDOFF)/flat/fast
	$(call flat_timing,slow,$(HANDOFF)/flat/slow)
	$(call flat_timing,fast,$(HANDOFF)/flat/fast)
	$(PYTHON) scripts/liberty_vs_flat.py --slow $(HANDOFF)/hpm_top_slow.lib $(HANDOFF)/work/clock_slow.txt $(HANDOFF)/flat/slow \
		--fast $(HANDOFF)/hpm_top_fast.lib $(HANDOFF)/work/clock_fast.txt $(HANDOFF)/flat/fast \
		--sdc constraints/hpm_top_func.sdc --driver-slow $(DRIVER_LIB_SLOW) --driver-fast $(DRIVER_LIB_FAST) \
		--out $(HANDOFF)/work/liberty_vs_flat.tsv --tolerance 10

# packages of make signoff, checked before anything is built
PYTHON_PACKAGES := numpy:python3-numpy scipy:python3-scipy pytest:python3-pytest
.PHONY: check-packages
check-packages:
	@missing=0; \
	$(PYTHON) -c 'import sys; sys.exit(sys.version_info < (3, 11))' 2> /dev/null || \
		{ echo "missing: Python 3.11 or later as $(PYTHON)"; missing=1; }; \
	for entry in $(PYTHON_PACKAGES); do \
		module=$${entry%%:*}; \
		$(PYTHON) -c "import $$module" 2> /dev/null || { missing=1; echo "missing: Python module $$module for $(PYTHON);" \
			"Debian: apt-get install $${entry#*:} (system Python), pip: $(PYTHON) -m pip install $$module"; }; \
	done; \
	$(KLAYOUT_PYTHON) -c 'import klayout.db, klayout.lay' 2> /dev/null || { missing=1; echo "missing: Python module klayout" \
		"for $(KLAYOUT_PYTHON); pip: $(KLAYOUT_PYTHON) -m pip install klayout (Debian's klayout package holds it" \
		"for the system Python in /usr/lib/klayout/pymod, to be put on PYTHONPATH)"; }; \
	command -v patch > /dev/null || { missing=1; echo "missing: patch; Debian: apt-get install patch"; }; \
	exit $$missing

# patched sources, spare stage and the release's checks
include eco/release13/rules.mk
