# Commands of the installed tools; the Makefile calls only the functions below.

# $(call synthesize,LEVEL,OUT): netlist OUT/LEVEL.v and its reports
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl \
	top=$(1) out=$(2) sdc=constraints/$(1)_func.sdc threads=$(THREADS) \
	"macros=$($(1)_MACROS)" "boxes=$($(1)_BOXES)" $($(1)_RTL) > $(2)/synth.log 2>&1

# $(call layout,LEVEL,STAGE[,CORNER]): flow/STAGE.tcl in a fresh session, at a fixed thread count
layout = LEVEL=$(1) STAGE=$(2) CORNER=$(3) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(BUILD)/$(1)/$(2)/$(2)$(if $(3),_$(3)).log 2>&1

# $(call equivalence,LEVEL,NETLIST): the netlist against the RTL, in functional mode
equivalence = tools/equivalence.sh $(1) $(2) $(BUILD)/$(1)/synth/stages "$($(1)_MACROS)" "$($(1)_BOXES)" \
	$($(1)_RTL) > $(BUILD)/$(1)/equivalence.log 2>&1

# $(call views,LEVEL,SOURCE,DIR,CORNER): a partition's abstract and timing model at one corner, from the
# database of stage SOURCE into DIR
views = LEVEL=$(1) STAGE=views VIEW_SOURCE=$(2) VIEW_DIR=$(3) CORNER=$(4) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(BUILD)/$(1)/$(3)/views_$(4).log 2>&1

# $(call handoff_views,LEVEL,CORNER,DIR): the level's timing model at one corner into DIR, with its abstract
# at the slow corner
handoff_views = LEVEL=$(1) STAGE=handoff CORNER=$(2) HANDOFF_DIR=$(3) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(3)/work/views_$(2).log 2>&1

# $(call handoff_constraints,LEVEL,MODE,DIR): the level's constraints of one mode, resolved, into DIR/sdc
handoff_constraints = LEVEL=$(1) STAGE=handoff CORNER=slow MODE=$(2) HANDOFF_DIR=$(3) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(3)/work/constraints_$(1)_$(2).log 2>&1

# $(call flat_timing,CORNER,OUT[,MODE]): the whole engine flat at one corner, from every level's final files,
# with the top's constraints of MODE (func if not given)
flat_timing = CORNER=$(1) FLAT_OUT=$(2) FLAT_MODE=$(3) laypnr -exit -no_splash -threads $(THREADS) flow/flat_timing.tcl \
	> $(2)/flat.log 2>&1

# $(call eco_layout,LEVEL,STAGE,DIR[,BLOCK_DIRS]): flow/STAGE.tcl on the level's build in DIR, with partitions from
# the builds that BLOCK_DIRS names (NAME=DIR ...)
eco_layout = LEVEL=$(1) STAGE=$(2) LEVEL_DIR=$(3) BLOCK_DIRS="$(4)" THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(3)/$(2)/$(2).log 2>&1

# $(call eco_views,LEVEL,DIR,CORNER): a partition's abstract and timing model of its routed build in DIR
eco_views = LEVEL=$(1) STAGE=views VIEW_SOURCE=final VIEW_DIR=views LEVEL_DIR=$(2) CORNER=$(3) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl > $(2)/views/views_$(3).log 2>&1
