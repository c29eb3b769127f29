# ============================================================================
# handoff.mk
# Hand-off views of the lane and the chip
# ============================================================================

# Included by the root Makefile after flow/chip/chip.mk. The views come from
# the final databases that the last whole sign-off run judged, so 'make
# handoff' follows 'make signoff' and depends on the stage files it builds.

HANDOFF              := $(BUILD)/handoff
HANDOFF_WORK         := $(HANDOFF)/work
HANDOFF_LEVELS       := lane chip
HANDOFF_CORNER_NAMES := slow typ fast

HANDOFF_TOP_lane := $(LANE_TOP)
HANDOFF_TOP_chip := $(CHIP_TOP)

# Messages of the router that the sessions may pass
include tools/handoff.mk

.PHONY: handoff

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each level's modes and their SDC files, as its sign-off configuration lists them
handoff_toml = python3 -c "import sys, tomllib; modes = tomllib.load(open(sys.argv[1], 'rb'))['mode']; \
    print(*(mode['name'] for mode in modes) if len(sys.argv) < 3 else \
    next(mode['sdc'] for mode in modes if mode['name'] == sys.argv[2]))"

$(foreach level,$(HANDOFF_LEVELS),\
    $(eval HANDOFF_MODES_$(level) := $(shell $(handoff_toml) signoff/$(level).toml))\
    $(foreach mode,$(HANDOFF_MODES_$(level)),\
        $(eval HANDOFF_SDC_$(level)_$(mode) := $(shell $(handoff_toml) signoff/$(level).toml $(mode)))))

# ----------------------------------------------------------------------------
# Views by corner
# ----------------------------------------------------------------------------

# The chip reads the lane by the hand-off's own model of each corner
HANDOFF_LIBS_lane_slow := $(LIB_SLOW)
HANDOFF_LIBS_lane_typ  := $(LIB_TYP)
HANDOFF_LIBS_lane_fast := $(LIB_FAST)

HANDOFF_LIBS_chip_slow := $(LIB_SLOW) $(CHIP_IO_LIB) $(CHIP_SRAM_LIBS) \
                          $(HANDOFF)/$(LANE_TOP)_slow.lib $(CHIP)/views/bondpad_70x70_slow.lib
HANDOFF_LIBS_chip_typ  := $(LIB_TYP) $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                          $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib) \
                          $(HANDOFF)/$(LANE_TOP)_typ.lib $(CHIP)/views/bondpad_70x70_typ.lib
HANDOFF_LIBS_chip_fast := $(LIB_FAST) $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                          $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib) \
                          $(HANDOFF)/$(LANE_TOP)_fast.lib $(CHIP)/views/bondpad_70x70_fast.lib

HANDOFF_MACRO_LEFS_lane :=
HANDOFF_MACRO_LEFS_chip := $(CHIP_MACRO_LEFS)

# Via resistance per cut comes from the kit's own technology LEF
HANDOFF_KIT_LEF := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each session is work/LEVEL-KIND[-CORNER][-MODE].done and runs the script of
# its kind: export (netlist, abstract, SPEF), sdc, model (Liberty), and the
# checks views (abstract and models) and timing (SPEF and SDC)
handoff_sessions = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)-$(1).done)
handoff_by_mode  = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
                       $(HANDOFF_WORK)/$(level)-$(1)$(mode).done))

HANDOFF_EXPORTS  := $(call handoff_sessions,export)
HANDOFF_SDCS     := $(call handoff_by_mode,sdc-)
HANDOFF_MODELS   := $(foreach corner,$(HANDOFF_CORNER_NAMES),$(call handoff_sessions,model-$(corner)))
HANDOFF_VIEWS    := $(call handoff_sessions,views)
HANDOFF_TIMINGS  := $(foreach corner,$(HANDOFF_CORNER_NAMES),$(call handoff_by_mode,timing-$(corner)-))
HANDOFF_SESSIONS := $(HANDOFF_EXPORTS) $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(HANDOFF_VIEWS) $(HANDOFF_TIMINGS)

handoff_word = $(word $(1),$(subst -, ,$*))
handoff_kind = $(call handoff_word,2)

$(HANDOFF_SESSIONS): private PNR_LEVEL      = handoff
$(HANDOFF_SESSIONS): private PNR_STAGE      = $*
$(HANDOFF_SESSIONS): private PNR_SCRIPT     = $(if $(filter views timing,$(handoff_kind)),check_)$(handoff_kind)
$(HANDOFF_SESSIONS): private PNR_DIR        = $(HANDOFF)
$(HANDOFF_SESSIONS): private PNR_NETLIST    =
$(HANDOFF_SESSIONS): private PNR_LIBS       =
$(HANDOFF_SESSIONS): private PNR_MACRO_LEFS = $(if $(filter views,$(handoff_kind)),,$(HANDOFF_MACRO_LEFS_$(call handoff_word,1)))
$(HANDOFF_SESSIONS): private PNR_ALLOW      = $(or $(HANDOFF_PNR_ALLOW_$(call handoff_word,1)_$(handoff_kind)),\
                                                  $(HANDOFF_PNR_ALLOW_$(call handoff_word,1)))

$(HANDOFF_SESSIONS): private export HANDOFF_LEVEL   = $(call handoff_word,1)
$(HANDOFF_SESSIONS): private export HANDOFF_DB      = $(BUILD)/$(call handoff_word,1)/final.odb
$(HANDOFF_SESSIONS): private export HANDOFF_DEF     = $(BUILD)/$(call handoff_word,1)/final.def
$(HANDOFF_SESSIONS): private export HANDOFF_CORNERS = $(or $(filter $(HANDOFF_CORNER_NAMES),$(subst -, ,$*)),$(HANDOFF_CORNER_NAMES))
$(HANDOFF_SESSIONS): private export HANDOFF_MODE    = $(lastword $(subst -, ,$*))
$(HANDOFF_SESSIONS): private export HANDOFF_SDC     = $(HANDOFF_SDC_$(call handoff_word,1)_$(lastword $(subst -, ,$*)))
$(HANDOFF_SESSIONS): private export HANDOFF_LIBS_slow = $(HANDOFF_LIBS_$(call handoff_word,1)_slow)
$(HANDOFF_SESSIONS): private export HANDOFF_LIBS_typ  = $(HANDOFF_LIBS_$(call handoff_word,1)_typ)
$(HANDOFF_SESSIONS): private export HANDOFF_LIBS_fast = $(HANDOFF_LIBS_$(call handoff_word,1)_fast)
$(HANDOFF_SESSIONS): private export KIT_TECH_LEF    = $(HANDOFF_KIT_LEF)
$(HANDOFF_SESSIONS): private export RCX_RULES       = $(LANE_RCX)

$(HANDOFF_SESSIONS): $(HANDOFF_WORK)/%.done: flow/handoff/settings.tcl flow/handoff/load.tcl \
    flow/common/setup.tcl $(PNR_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	$(pnr_run)
	@touch $@

# ----------------------------------------------------------------------------
# Inputs of each session
# ----------------------------------------------------------------------------

# The stage files that sign-off builds, and the lane's abstract that the
# chip's database was made with
$(HANDOFF_WORK)/lane-export.done: $(LANE)/finish.done flow/handoff/export.tcl $(HANDOFF_KIT_LEF) \
    $(LANE_RCX)
$(HANDOFF_WORK)/chip-export.done: $(CHIP)/finish.done $(LANE_VIEWS) $(CHIP_SIGNOFF_VIEWS) \
    flow/handoff/export.tcl $(HANDOFF_KIT_LEF) $(LANE_RCX)

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
    $(eval $(HANDOFF_WORK)/$(level)-sdc-$(mode).done: $(wildcard constraints/$(level)_*.sdc))))
$(filter $(HANDOFF_WORK)/lane-%,$(HANDOFF_SDCS)): $(HANDOFF_WORK)/lane-export.done flow/handoff/sdc.tcl
$(filter $(HANDOFF_WORK)/chip-%,$(HANDOFF_SDCS)): $(HANDOFF_WORK)/chip-export.done flow/handoff/sdc.tcl \
    $(filter $(HANDOFF_WORK)/lane-model-%,$(HANDOFF_MODELS))

$(filter $(HANDOFF_WORK)/lane-%,$(HANDOFF_MODELS)): $(HANDOFF_WORK)/lane-sdc-func.done flow/handoff/model.tcl
$(foreach corner,$(HANDOFF_CORNER_NAMES),$(eval $(HANDOFF_WORK)/chip-model-$(corner).done: \
    $(HANDOFF_WORK)/chip-sdc-func.done $(HANDOFF_WORK)/lane-model-$(corner).done flow/handoff/model.tcl))

$(HANDOFF_WORK)/lane-views.done: private export HANDOFF_FLOW_LEF = $(LANE_LEF)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_WORK)/$(level)-views.done: \
    $(filter $(HANDOFF_WORK)/$(level)-model-%,$(HANDOFF_MODELS)) flow/handoff/check_views.tcl))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNER_NAMES),$(foreach mode,$(HANDOFF_MODES_$(level)),\
    $(eval $(HANDOFF_WORK)/$(level)-timing-$(corner)-$(mode).done: $(HANDOFF_WORK)/$(level)-sdc-$(mode).done \
        $(if $(filter chip,$(level)),$(HANDOFF_WORK)/lane-model-$(corner).done) flow/handoff/check_timing.tcl))))

# ----------------------------------------------------------------------------
# Netlists and GDS
# ----------------------------------------------------------------------------

# Each netlist must equal the one that the level's last whole sign-off run
# wrote from this same layout
HANDOFF_NETLIST := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)-netlist.done)

$(HANDOFF_NETLIST): $(HANDOFF_WORK)/%-netlist.done: $(HANDOFF_WORK)/%-export.done \
    $(BUILD)/signoff/%/layout/final.v $(BUILD)/signoff/%/report.json flow/handoff/compare_netlists.py
	python3 flow/handoff/compare_netlists.py $(HANDOFF)/$(HANDOFF_TOP_$*).v \
	    $(BUILD)/signoff/$*/layout/final.v --report $(BUILD)/signoff/$*/report.json \
	    --def $(BUILD)/$*/final.def --name $*
	@touch $@

# The chip's GDS with the lanes merged, the pad ring, seal ring and fill
$(HANDOFF)/$(CHIP_TOP).gds: $(CHIP)/final.gds $(CHIP)/finish.done $(CHIP)/gds/sealring.gds \
    $(BUILD)/signoff/chip/report.json flow/handoff/check_gds.py
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@
	python3 flow/handoff/check_gds.py $@ --final $< --report $(BUILD)/signoff/chip/report.json \
	    --def $(CHIP)/final.def --seal $(CHIP)/gds/sealring.gds --top $(CHIP_TOP) \
	    --macros $(LANE_CELL) 'sg13g2_IOPad*' sg13g2_Corner bondpad_70x70 'RM_IHPSG13_*' \
	    > $(HANDOFF_WORK)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/gds.log

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

handoff: $(HANDOFF)/$(CHIP_TOP).gds $(HANDOFF_NETLIST) $(HANDOFF_VIEWS) $(HANDOFF_TIMINGS)
	@echo "handoff: views in $(HANDOFF)"
	@ls $(HANDOFF) | grep -v '^work$$\|^logs$$\|^reports$$'
