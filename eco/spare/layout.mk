# Spare cell groups in every level's routed database, and the checks of the final layouts

SPARE_LEVELS := hpm_slice hpm_copy hpm_top
SPARE_BLOCK_DIRS := hpm_slice=$(SPARE)/hpm_slice hpm_copy=$(SPARE)/hpm_copy
SPARE_LEVEL_DIRS := $(SPARE_BLOCK_DIRS) hpm_top=$(SPARE)/hpm_top

# start databases: the levels' routed layouts
hpm_slice_SPARE_START := $(BUILD)/hpm_slice/final
hpm_copy_SPARE_START := $(BUILD)/hpm_copy/final
hpm_top_SPARE_START := $(BUILD)/hpm_top/final

hpm_slice_SPARE_BLOCKS :=
hpm_copy_SPARE_BLOCKS :=
hpm_top_SPARE_BLOCKS := $(SPARE)/hpm_slice/views/hpm_slice.lef $(SPARE)/hpm_slice/views/hpm_slice_slow.lib \
	$(SPARE)/hpm_slice/views/hpm_slice_fast.lib $(SPARE)/hpm_slice/final/clocks.tsv \
	$(SPARE)/hpm_copy/views/hpm_copy.lef $(SPARE)/hpm_copy/views/hpm_copy_slow.lib \
	$(SPARE)/hpm_copy/views/hpm_copy_fast.lib $(SPARE)/hpm_copy/final/clocks.tsv
hpm_top_SPARE_GDS := $(SPARE)/hpm_slice/final/hpm_slice.gds $(SPARE)/hpm_copy/final/hpm_copy.gds
# the top's start was placed with the routed partitions' abstracts, which the spares leave as they are
SPARE_PLAN_LEFS := $(CELL_LEFS) $(foreach macro,$(hpm_top_MACROS) $(hpm_slice_MACROS) $(hpm_copy_MACROS),$(LEF_DIR)/$(macro).lef)
hpm_slice_SPARE_PLAN_LEFS := $(SPARE_PLAN_LEFS)
hpm_copy_SPARE_PLAN_LEFS := $(SPARE_PLAN_LEFS)
hpm_top_SPARE_PLAN_LEFS := $(SPARE_PLAN_LEFS) $(BUILD)/hpm_slice/views/hpm_slice.lef $(BUILD)/hpm_copy/views/hpm_copy.lef

.PHONY: spare-layout $(foreach level,$(SPARE_LEVELS),spare-$(level))
spare-layout: $(foreach level,$(SPARE_LEVELS),spare-$(level))

define spare_rules

spare-$(1): $(SPARE)/$(1)/final/$(1).gds
	$(PYTHON) scripts/layout_gate.py $(1) --build $(SPARE)

# the groups' places in the start's free sites
$(SPARE)/$(1)/spare/inputs.sha: $$($(1)_SPARE_START)/$(1).gds $$(filter $(BUILD)/%,$$($(1)_SPARE_PLAN_LEFS)) FORCE
	@mkdir -p $(SPARE)/$(1)/spare
	@$(STAMP) $$@ $$($(1)_SPARE_START)/$(1).def eco/spare/plan.toml scripts/spare_plan.py $$($(1)_SPARE_PLAN_LEFS)
$(SPARE)/$(1)/spare/spares.tsv: $(SPARE)/$(1)/spare/inputs.sha
	$(PYTHON) scripts/spare_plan.py $(1) --def $$($(1)_SPARE_START)/$(1).def --lef $$($(1)_SPARE_PLAN_LEFS) \
		--plan eco/spare/plan.toml --out $$@ > $(SPARE)/$(1)/spare/plan.log 2>&1 || \
		{ cat $(SPARE)/$(1)/spare/plan.log; rm -f $$@; exit 1; }
	cat $(SPARE)/$(1)/spare/plan.log

# insertion, tie routing and fill on the start database
$(SPARE)/$(1)/eco/inputs.sha: $(SPARE)/$(1)/spare/spares.tsv $$($(1)_SPARE_BLOCKS) FORCE
	@mkdir -p $(SPARE)/$(1)/eco
	@$(STAMP) $$@ $(SPARE)/$(1)/spare/spares.tsv $$($(1)_SPARE_START)/$(1).odb $$($(1)_SPARE_BLOCKS) \
		flow/common.tcl flow/settings/$(1).tcl flow/spare.tcl flow/report.tcl tools/stage.tcl \
		constraints/$(1)_func.sdc -- $(THREADS)
$(SPARE)/$(1)/eco/$(1).odb: $(SPARE)/$(1)/eco/inputs.sha
	SPARE_START=$$($(1)_SPARE_START)/$(1).odb $$(call eco_layout,$(1),spare,$(SPARE)/$(1),$(SPARE_BLOCK_DIRS))

# final files and GDS as for the release
$(SPARE)/$(1)/final/inputs.sha: $(SPARE)/$(1)/eco/$(1).odb $$($(1)_SPARE_BLOCKS) $$($(1)_SPARE_GDS) FORCE $$($(1)_BUDGETS)
	@mkdir -p $(SPARE)/$(1)/final
	@$(STAMP) $$@ $$($(1)_BUDGETS) $(SPARE)/$(1)/eco/$(1).odb $$($(1)_SPARE_BLOCKS) $$($(1)_SPARE_GDS) flow/common.tcl \
		flow/settings/$(1).tcl flow/final.tcl flow/report.tcl flow/macro_clock.tcl flow/gds_merge.py \
		constraints/$(1)_func.sdc -- $(THREADS)
$(SPARE)/$(1)/final/$(1).odb: $(SPARE)/$(1)/final/inputs.sha
	$$(call eco_layout,$(1),final,$(SPARE)/$(1),$(SPARE_BLOCK_DIRS))
$(SPARE)/$(1)/final/$(1).gds: $(SPARE)/$(1)/final/$(1).odb
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(SPARE)/$(1)/final/$(1).def $$@ --top $(1) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
		$$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef) $$(filter %.lef,$$($(1)_SPARE_BLOCKS)) \
		--gds $(CELL_GDS) $$($(1)_SPARE_GDS) --allow-empty 'fake.*' --blocks $$($(1)_BOXES) \
		> $(SPARE)/$(1)/final/gds.log 2>&1
	$(KLAYOUT_PYTHON) flow/gds_picture.py $$@ $(SPARE)/$(1)/final/$(1).png \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --width 1400 --layers $(PICTURE_LAYERS)
$(SPARE)/$(1)/final/clocks.tsv: $(SPARE)/$(1)/final/$(1).odb

endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_rules,$(level))))

# the partitions' views for the top
define spare_view_rules

$(SPARE)/$(1)/views/inputs.sha: $(SPARE)/$(1)/final/$(1).odb $(SPARE)/$(1)/final/$(1).gds FORCE
	@mkdir -p $(SPARE)/$(1)/views
	@$(STAMP) $$@ $(SPARE)/$(1)/final/$(1).odb $(SPARE)/$(1)/final/$(1).spef flow/common.tcl \
		flow/views.tcl constraints/$(1)_func.sdc -- $(THREADS)
$(SPARE)/$(1)/views/$(1).lef: $(SPARE)/$(1)/views/inputs.sha
	$$(call eco_views,$(1),$(SPARE)/$(1),slow)
	$$(call eco_views,$(1),$(SPARE)/$(1),typical)
	$$(call eco_views,$(1),$(SPARE)/$(1),fast)
$(foreach corner,slow typical fast,$(SPARE)/$(1)/views/$(1)_$(corner).lib): $(SPARE)/$(1)/views/$(1).lef

endef
$(foreach level,hpm_slice hpm_copy,$(eval $(call spare_view_rules,$(level))))

# checks of the final layouts
.PHONY: spare-checks spare-scan spare-xcheck spare-flat-timing spare-clock-report spare-ir-grid
spare-checks: spare-scan spare-xcheck
spare-scan: spare-layout
	THREADS=$(THREADS) tools/scan_shift.sh hpm_slice $(SPARE)/checks/scan/hpm_slice --bench $(SRC)/tb \
		--netlist $(SPARE)/hpm_slice/final/hpm_slice.v --order $(BUILD)/hpm_slice/place/scan_chains.tsv
	THREADS=$(THREADS) tools/scan_shift.sh hpm_copy $(SPARE)/checks/scan/hpm_copy --bench $(SRC)/tb \
		--netlist $(SPARE)/hpm_copy/final/hpm_copy.v --order $(BUILD)/hpm_copy/place/scan_chains.tsv
	THREADS=$(THREADS) tools/scan_shift.sh hpm_top $(SPARE)/checks/scan/hpm_top --bench $(SRC)/tb \
		--netlist $(SPARE)/hpm_top/final/hpm_top.v --order $(BUILD)/hpm_top/place/scan_chains.tsv \
		--partition hpm_slice=$(SPARE)/hpm_slice/final/hpm_slice.v:$(BUILD)/hpm_slice/place/scan_chains.tsv \
		--partition hpm_copy=$(SPARE)/hpm_copy/final/hpm_copy.v:$(BUILD)/hpm_copy/place/scan_chains.tsv
spare-xcheck: src
	THREADS=$(THREADS) tools/xcheck.sh $(SPARE)/checks/xcheck --design design.json --bench $(SRC)/tb

spare-flat-timing: spare-layout
	mkdir -p $(SPARE)/flat/slow $(SPARE)/flat/fast $(SPARE)/flat/shift_slow $(SPARE)/flat/shift_fast
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,slow,$(SPARE)/flat/slow)
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,fast,$(SPARE)/flat/fast)
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,slow,$(SPARE)/flat/shift_slow,shift)
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,fast,$(SPARE)/flat/shift_fast,shift)
	$(PYTHON) scripts/flat_budgets.py $(SPARE)/flat/slow $(SPARE)/flat/fast --config hpm_slice=signoff/hpm_slice.toml \
		--config hpm_copy=signoff/hpm_copy.toml > $(SPARE)/flat/budgets.txt; \
		status=$$?; cat $(SPARE)/flat/budgets.txt; exit $$status
	$(PYTHON) scripts/flat_slack.py $(SPARE)/flat/shift_slow $(SPARE)/flat/shift_fast
spare-clock-report:
	$(PYTHON) scripts/clock_report.py $(SPARE)/hpm_slice/final/clocks.tsv $(SPARE)/hpm_copy/final/clocks.tsv \
		$(SPARE)/hpm_top/final/clocks.tsv $(SPARE)/flat/slow/clocks.tsv $(SPARE)/flat/fast/clocks.tsv \
		> $(SPARE)/flat/clocks.txt; status=$$?; cat $(SPARE)/flat/clocks.txt; exit $$status
spare-ir-grid:
	mkdir -p $(SPARE)/flat
	$(PYTHON) scripts/ir_grid.py --config signoff/hpm_top.toml --top hpm_top --runs $(BUILD)/signoff \
		--run hpm_slice=hpm_slice --run hpm_copy=hpm_copy --out $(SPARE)/flat/ir_grid

# hand-off views
SPARE_HANDOFF := $(SPARE)/handoff
spare_level_dir = $(patsubst $(1)=%,%,$(filter $(1)=%,$(SPARE_LEVEL_DIRS)))

.PHONY: spare-handoff spare-handoff-compare
spare-handoff:
	$(PYTHON) scripts/handoff_manifest.py inputs $(BUILD) $(SPARE)/hpm_slice/views/inputs.sha \
		$(SPARE)/hpm_copy/views/inputs.sha $(SPARE)/hpm_top/final/inputs.sha
	rm -rf $(SPARE_HANDOFF)
	mkdir -p $(SPARE_HANDOFF)/work $(SPARE_HANDOFF)/netlist $(SPARE_HANDOFF)/spef $(SPARE_HANDOFF)/sdc
	$(foreach corner,slow typical fast,LEVEL_DIR=$(SPARE)/hpm_top BLOCK_DIRS="$(SPARE_BLOCK_DIRS)" \
		$(call handoff_views,hpm_top,$(corner),$(SPARE_HANDOFF)) && ) true
	$(foreach level,$(LEVELS),$(foreach mode,func shift,LEVEL_DIR=$(call spare_level_dir,$(level)) \
		BLOCK_DIRS="$(SPARE_BLOCK_DIRS)" $(call handoff_constraints,$(level),$(mode),$(SPARE_HANDOFF)) && )) true
	$(PYTHON) scripts/pin_order.py $(SPARE_HANDOFF)/hpm_top.lef $(SRC)/rtl/top/hpm_top.sv \
		--macros $(SPARE_HANDOFF)/work/macros.tsv --out $(SPARE_HANDOFF)/hpm_top_pins.csv
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(SPARE)/hpm_top/final/hpm_top.gds --top hpm_top \
		--def $(foreach level,$(LEVELS),$(call spare_level_dir,$(level))/final/$(level).def) \
		--block $(foreach level,hpm_slice hpm_copy,$(level)=$(call spare_level_dir,$(level))/final/$(level).gds) \
		--allow-empty 'fake.*'
	cp $(SPARE)/hpm_top/final/hpm_top.gds $(SPARE_HANDOFF)/hpm_top.gds
	$(foreach level,$(LEVELS),cp $(call spare_level_dir,$(level))/final/$(level).v $(SPARE_HANDOFF)/netlist/ && \
		cp $(call spare_level_dir,$(level))/final/$(level).spef $(SPARE_HANDOFF)/spef/ && ) true
	$(PYTHON) scripts/handoff_manifest.py write $(SPARE_HANDOFF) 1.3

spare-handoff-compare: spare-handoff
	mkdir -p $(SPARE_HANDOFF)/flat/slow $(SPARE_HANDOFF)/flat/fast
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,slow,$(SPARE_HANDOFF)/flat/slow)
	LEVEL_DIRS="$(SPARE_LEVEL_DIRS)" $(call flat_timing,fast,$(SPARE_HANDOFF)/flat/fast)
	$(PYTHON) scripts/liberty_vs_flat.py --slow $(SPARE_HANDOFF)/hpm_top_slow.lib $(SPARE_HANDOFF)/work/clock_slow.txt \
		$(SPARE_HANDOFF)/flat/slow --fast $(SPARE_HANDOFF)/hpm_top_fast.lib $(SPARE_HANDOFF)/work/clock_fast.txt \
		$(SPARE_HANDOFF)/flat/fast --sdc constraints/hpm_top_func.sdc --driver-slow $(DRIVER_LIB_SLOW) \
		--driver-fast $(DRIVER_LIB_FAST) --out $(SPARE_HANDOFF)/work/liberty_vs_flat.tsv --tolerance 10

# placement pictures with the spare cells marked
.PHONY: spare-pictures
spare-pictures: $(foreach level,$(SPARE_LEVELS),$(SPARE)/$(level)/final/$(level)_spares.png)
define spare_picture_rule
$(SPARE)/$(1)/final/$(1)_spares.png: $(SPARE)/$(1)/final/$(1).gds
	$(PYTHON) flow/picture.py $(SPARE)/$(1)/final/$(1).def $$@ $(CELL_LEFS) \
		$(foreach macro,$(hpm_top_MACROS) $(hpm_slice_MACROS) $(hpm_copy_MACROS),$(LEF_DIR)/$(macro).lef) \
		$(filter %.lef,$(hpm_top_SPARE_BLOCKS)) --mark 'spare_*' --scale 4
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_picture_rule,$(level))))

# SLVT share and utilization of the final layouts, without and with the spare cells
.PHONY: spare-layout-figures
spare-layout-figures: spare-layout
	$(PYTHON) scripts/layout_figures.py hpm_slice --build $(BUILD) --final $(SPARE)/hpm_slice/final/hpm_slice.def \
		--synth $(BUILD)/hpm_slice/synth/hpm_slice.v --spares $(SPARE)/hpm_slice/spare/spares.tsv
	$(PYTHON) scripts/layout_figures.py hpm_copy --build $(BUILD) --final $(SPARE)/hpm_copy/final/hpm_copy.def \
		--spares $(SPARE)/hpm_copy/spare/spares.tsv
	$(PYTHON) scripts/layout_figures.py hpm_top --build $(BUILD) --final $(SPARE)/hpm_top/final/hpm_top.def \
		--synth $(BUILD)/hpm_top/synth/hpm_top.v --spares $(SPARE)/hpm_top/spare/spares.tsv \
		--lef $(SPARE)/hpm_slice/views/hpm_slice.lef --lef $(SPARE)/hpm_copy/views/hpm_copy.lef \
		--partition-def hpm_slice=$(SPARE)/hpm_slice/final/hpm_slice.def \
		--partition-spares hpm_slice=$(SPARE)/hpm_slice/spare/spares.tsv \
		--partition-def hpm_copy=$(SPARE)/hpm_copy/final/hpm_copy.def \
		--partition-spares hpm_copy=$(SPARE)/hpm_copy/spare/spares.tsv

# spare inventory of every level's final layout against the plan
.PHONY: spare-inventory $(foreach level,$(SPARE_LEVELS),spare-inventory-$(level))
spare-inventory: $(foreach level,$(SPARE_LEVELS),spare-inventory-$(level))

define spare_inventory_rules

spare-inventory-$(1): $(SPARE)/$(1)/final/$(1).odb
	$(PYTHON) scripts/spare_inventory.py $(1) --def $(SPARE)/$(1)/final/$(1).def --lef $(CELL_LEFS) \
		$$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef) $$(filter %.lef,$$($(1)_SPARE_BLOCKS)) \
		--plan eco/spare/plan.toml --out $(SPARE)/checks/inventory_$(1).txt

endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_inventory_rules,$(level))))
