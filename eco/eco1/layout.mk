# ECO 1 on the routed databases of release 1.0: the slice (one master for all four copies) and the top

ECO1 := $(BUILD)/eco1
ECO1_LEVELS := hpm_slice hpm_top
ECO1_BLOCK_DIRS := hpm_slice=$(ECO1)/hpm_slice
ECO1_LEVEL_DIRS := hpm_slice=$(ECO1)/hpm_slice hpm_top=$(ECO1)/hpm_top

hpm_top_ECO1_BLOCKS := $(ECO1)/hpm_slice/views/hpm_slice.lef $(ECO1)/hpm_slice/views/hpm_slice_slow.lib \
	$(ECO1)/hpm_slice/views/hpm_slice_fast.lib $(ECO1)/hpm_slice/final/clocks.tsv \
	$(BUILD)/hpm_copy/views/hpm_copy.lef $(BUILD)/hpm_copy/views/hpm_copy_slow.lib \
	$(BUILD)/hpm_copy/views/hpm_copy_fast.lib $(BUILD)/hpm_copy/final/clocks.tsv
hpm_top_ECO1_GDS := $(ECO1)/hpm_slice/final/hpm_slice.gds $(BUILD)/hpm_copy/final/hpm_copy.gds

.PHONY: eco1-layout $(foreach level,$(ECO1_LEVELS),eco1-$(level))
eco1-layout: $(foreach level,$(ECO1_LEVELS),eco1-$(level))

define eco1_rules

eco1-$(1): $(ECO1)/$(1)/final/$(1).gds
	$(PYTHON) scripts/layout_gate.py $(1) --build $(ECO1)

# the patched netlist with the release's register kinds and scan chains
$(ECO1)/$(1)/eco1/inputs.sha: $(ECO1)/$(1)/synth/$(1).v $(BUILD)/$(1)/final/$(1).odb FORCE
	@mkdir -p $(ECO1)/$(1)/eco1
	@$(STAMP) $$@ $(ECO1)/$(1)/synth/$(1).v $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/place/scan_chains.tsv \
		scripts/eco_target.py
$(ECO1)/$(1)/eco1/$(1).v: $(ECO1)/$(1)/eco1/inputs.sha
	$(PYTHON) scripts/eco_target.py $(ECO1)/$(1)/synth/$(1).v $(BUILD)/$(1)/final/$(1).v \
		$(BUILD)/$(1)/place/scan_chains.tsv --out $$@ --chains-out $(ECO1)/$(1)/eco1/scan_chains.tsv \
		--anchors-out $(ECO1)/$(1)/eco1/anchors.tsv > $(ECO1)/$(1)/eco1/target.log 2>&1 || \
		{ cat $(ECO1)/$(1)/eco1/target.log; exit 1; }
	cat $(ECO1)/$(1)/eco1/target.log

# netlist update, placement of the new cells, routing of the touched nets and repair
$(ECO1)/$(1)/eco/inputs.sha: $(ECO1)/$(1)/eco1/$(1).v $$($(1)_ECO1_BLOCKS) FORCE
	@mkdir -p $(ECO1)/$(1)/eco
	@$(STAMP) $$@ $(ECO1)/$(1)/eco1/$(1).v $(ECO1)/$(1)/eco1/anchors.tsv $(BUILD)/$(1)/final/$(1).odb \
		$$($(1)_ECO1_BLOCKS) flow/common.tcl flow/settings/$(1).tcl flow/eco1.tcl flow/report.tcl tools/stage.tcl \
		constraints/$(1)_func.sdc -- $(THREADS)
$(ECO1)/$(1)/eco/$(1).odb: $(ECO1)/$(1)/eco/inputs.sha
	$$(call eco_layout,$(1),eco1,$(ECO1)/$(1),$(ECO1_BLOCK_DIRS))

# final files and GDS as for the release
$(ECO1)/$(1)/final/inputs.sha: $(ECO1)/$(1)/eco/$(1).odb $$($(1)_ECO1_BLOCKS) $$($(1)_ECO1_GDS) FORCE
	@mkdir -p $(ECO1)/$(1)/final
	@$(STAMP) $$@ $(ECO1)/$(1)/eco/$(1).odb $$($(1)_ECO1_BLOCKS) $$($(1)_ECO1_GDS) flow/common.tcl \
		flow/settings/$(1).tcl flow/final.tcl flow/report.tcl flow/macro_clock.tcl flow/gds_merge.py \
		constraints/$(1)_func.sdc -- $(THREADS)
$(ECO1)/$(1)/final/$(1).odb: $(ECO1)/$(1)/final/inputs.sha
	$$(call eco_layout,$(1),final,$(ECO1)/$(1),$(ECO1_BLOCK_DIRS))
$(ECO1)/$(1)/final/$(1).gds: $(ECO1)/$(1)/final/$(1).odb
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(ECO1)/$(1)/final/$(1).def $$@ --top $(1) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
		$$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef) $$(filter %.lef,$$($(1)_ECO1_BLOCKS)) \
		--gds $(CELL_GDS) $$($(1)_ECO1_GDS) --allow-empty 'fake.*' --blocks $$($(1)_BOXES) \
		> $(ECO1)/$(1)/final/gds.log 2>&1
	$(KLAYOUT_PYTHON) flow/gds_picture.py $$@ $(ECO1)/$(1)/final/$(1).png \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --width 1400 --layers $(PICTURE_LAYERS)
$(ECO1)/$(1)/final/clocks.tsv: $(ECO1)/$(1)/final/$(1).odb

endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_rules,$(level))))

# the slice's views for the top
$(ECO1)/hpm_slice/views/inputs.sha: $(ECO1)/hpm_slice/final/hpm_slice.odb $(ECO1)/hpm_slice/final/hpm_slice.gds FORCE
	@mkdir -p $(ECO1)/hpm_slice/views
	@$(STAMP) $@ $(ECO1)/hpm_slice/final/hpm_slice.odb $(ECO1)/hpm_slice/final/hpm_slice.spef flow/common.tcl \
		flow/views.tcl constraints/hpm_slice_func.sdc -- $(THREADS)
$(ECO1)/hpm_slice/views/hpm_slice.lef: $(ECO1)/hpm_slice/views/inputs.sha
	$(call eco_views,hpm_slice,$(ECO1)/hpm_slice,slow)
	$(call eco_views,hpm_slice,$(ECO1)/hpm_slice,typical)
	$(call eco_views,hpm_slice,$(ECO1)/hpm_slice,fast)
$(foreach corner,slow typical fast,$(ECO1)/hpm_slice/views/hpm_slice_$(corner).lib): $(ECO1)/hpm_slice/views/hpm_slice.lef

# checks of the ECO layouts, as for the release
.PHONY: eco1-checks eco1-scan eco1-xcheck eco1-flat-timing eco1-clock-report eco1-ir-grid
eco1-checks: eco1-scan eco1-xcheck
eco1-scan: eco1-layout
	THREADS=$(THREADS) tools/scan_shift.sh hpm_slice $(ECO1)/checks/scan/hpm_slice --bench $(ECO1)/src/tb \
		--netlist $(ECO1)/hpm_slice/final/hpm_slice.v --order $(ECO1)/hpm_slice/eco1/scan_chains.tsv
	THREADS=$(THREADS) tools/scan_shift.sh hpm_top $(ECO1)/checks/scan/hpm_top --bench $(ECO1)/src/tb \
		--netlist $(ECO1)/hpm_top/final/hpm_top.v --order $(ECO1)/hpm_top/eco1/scan_chains.tsv \
		--partition hpm_slice=$(ECO1)/hpm_slice/final/hpm_slice.v:$(ECO1)/hpm_slice/eco1/scan_chains.tsv
eco1-xcheck: eco1-src
	THREADS=$(THREADS) tools/xcheck.sh $(ECO1)/checks/xcheck --design designs/hpm_top_eco1.json --bench $(ECO1)/src/tb

eco1-flat-timing: eco1-layout
	mkdir -p $(ECO1)/flat/slow $(ECO1)/flat/fast $(ECO1)/flat/shift_slow $(ECO1)/flat/shift_fast
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,slow,$(ECO1)/flat/slow)
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,fast,$(ECO1)/flat/fast)
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,slow,$(ECO1)/flat/shift_slow,shift)
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,fast,$(ECO1)/flat/shift_fast,shift)
	$(PYTHON) scripts/flat_budgets.py $(ECO1)/flat/slow $(ECO1)/flat/fast --config hpm_slice=signoff/hpm_slice_eco1.toml > $(ECO1)/flat/budgets.txt; \
		status=$$?; cat $(ECO1)/flat/budgets.txt; exit $$status
	$(PYTHON) scripts/flat_slack.py $(ECO1)/flat/shift_slow $(ECO1)/flat/shift_fast
eco1-clock-report:
	$(PYTHON) scripts/clock_report.py $(ECO1)/hpm_slice/final/clocks.tsv $(BUILD)/hpm_copy/final/clocks.tsv \
		$(ECO1)/hpm_top/final/clocks.tsv $(ECO1)/flat/slow/clocks.tsv $(ECO1)/flat/fast/clocks.tsv \
		> $(ECO1)/flat/clocks.txt; status=$$?; cat $(ECO1)/flat/clocks.txt; exit $$status
eco1-ir-grid:
	mkdir -p $(ECO1)/flat
	$(PYTHON) scripts/ir_grid.py --config signoff/hpm_top_eco1.toml --top hpm_top_eco1 --runs $(BUILD)/signoff \
		--run hpm_slice=hpm_slice_eco1 --out $(ECO1)/flat/ir_grid

# hand-off views of release 1.1: the ECO's slice and top with the release's copy engine
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_HANDOFF_DIRS := hpm_slice=$(ECO1)/hpm_slice hpm_copy=$(BUILD)/hpm_copy hpm_top=$(ECO1)/hpm_top
level_dir = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ECO1_HANDOFF_DIRS)))

.PHONY: eco1-handoff eco1-handoff-compare
eco1-handoff:
	$(PYTHON) scripts/handoff_manifest.py inputs $(BUILD) $(ECO1)/hpm_slice/views/inputs.sha \
		$(BUILD)/hpm_copy/views/inputs.sha $(ECO1)/hpm_top/final/inputs.sha
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/work $(ECO1_HANDOFF)/netlist $(ECO1_HANDOFF)/spef $(ECO1_HANDOFF)/sdc
	$(foreach corner,slow typical fast,LEVEL_DIR=$(ECO1)/hpm_top BLOCK_DIRS="$(ECO1_BLOCK_DIRS)" \
		$(call handoff_views,hpm_top,$(corner),$(ECO1_HANDOFF)) && ) true
	$(foreach level,$(LEVELS),$(foreach mode,func shift,LEVEL_DIR=$(call level_dir,$(level)) \
		BLOCK_DIRS="$(ECO1_BLOCK_DIRS)" $(call handoff_constraints,$(level),$(mode),$(ECO1_HANDOFF)) && )) true
	$(PYTHON) scripts/pin_order.py $(ECO1_HANDOFF)/hpm_top.lef $(ECO1_SRC)/rtl/top/hpm_top.sv \
		--macros $(ECO1_HANDOFF)/work/macros.tsv --out $(ECO1_HANDOFF)/hpm_top_pins.csv
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(ECO1)/hpm_top/final/hpm_top.gds --top hpm_top \
		--def $(foreach level,$(LEVELS),$(call level_dir,$(level))/final/$(level).def) \
		--block $(foreach level,hpm_slice hpm_copy,$(level)=$(call level_dir,$(level))/final/$(level).gds) \
		--allow-empty 'fake.*'
	cp $(ECO1)/hpm_top/final/hpm_top.gds $(ECO1_HANDOFF)/hpm_top.gds
	$(foreach level,$(LEVELS),cp $(call level_dir,$(level))/final/$(level).v $(ECO1_HANDOFF)/netlist/ && \
		cp $(call level_dir,$(level))/final/$(level).spef $(ECO1_HANDOFF)/spef/ && ) true
	$(PYTHON) scripts/handoff_manifest.py write $(ECO1_HANDOFF) 1.1

eco1-handoff-compare: eco1-handoff
	mkdir -p $(ECO1_HANDOFF)/flat/slow $(ECO1_HANDOFF)/flat/fast
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,slow,$(ECO1_HANDOFF)/flat/slow)
	LEVEL_DIRS="$(ECO1_LEVEL_DIRS)" $(call flat_timing,fast,$(ECO1_HANDOFF)/flat/fast)
	$(PYTHON) scripts/liberty_vs_flat.py --slow $(ECO1_HANDOFF)/hpm_top_slow.lib $(ECO1_HANDOFF)/work/clock_slow.txt \
		$(ECO1_HANDOFF)/flat/slow --fast $(ECO1_HANDOFF)/hpm_top_fast.lib $(ECO1_HANDOFF)/work/clock_fast.txt \
		$(ECO1_HANDOFF)/flat/fast --sdc constraints/hpm_top_func.sdc --driver-slow $(DRIVER_LIB_SLOW) \
		--driver-fast $(DRIVER_LIB_FAST) --out $(ECO1_HANDOFF)/work/liberty_vs_flat.tsv --tolerance 10

# SLVT share and utilization of release 1.1's final layouts, with the copy engine of release 1.0
.PHONY: eco1-layout-figures
eco1-layout-figures: eco1-layout
	$(PYTHON) scripts/layout_figures.py hpm_slice --build $(BUILD) --final $(ECO1)/hpm_slice/final/hpm_slice.def \
		--synth $(ECO1)/hpm_slice/synth/hpm_slice.v
	$(PYTHON) scripts/layout_figures.py hpm_copy --build $(BUILD) --final $(BUILD)/hpm_copy/final/hpm_copy.def
	$(PYTHON) scripts/layout_figures.py hpm_top --build $(BUILD) --final $(ECO1)/hpm_top/final/hpm_top.def \
		--synth $(ECO1)/hpm_top/synth/hpm_top.v \
		--lef $(ECO1)/hpm_slice/views/hpm_slice.lef --lef $(BUILD)/hpm_copy/views/hpm_copy.lef \
		--partition-def hpm_slice=$(ECO1)/hpm_slice/final/hpm_slice.def \
		--partition-def hpm_copy=$(BUILD)/hpm_copy/final/hpm_copy.def
