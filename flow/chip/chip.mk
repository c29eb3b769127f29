# ============================================================================
# chip.mk
# Chip synthesis, floorplan, power grid and placement
# ============================================================================

# Included by the root Makefile after the kit and the tool command lines.
# Stages follow the lane's scheme: STAGE.in holds the hash of the stage's
# inputs, and STAGE.odb and STAGE.def the result under build/chip.

CHIP          := $(BUILD)/chip
CHIP_DESIGN   := design.json
CHIP_TOP      := $(shell $(DESIGN) $(CHIP_DESIGN) top)
CHIP_RTL      := $(shell $(DESIGN) $(CHIP_DESIGN) files)
CHIP_SDC      := constraints/chip_func.sdc constraints/chip_ports.sdc constraints/chip_shift.sdc \
                 constraints/chip_synth.sdc constraints/chip_layout.sdc

.PHONY: chip chip-outline chip-picture chip-skew early-chip early-chip-layout signoff-chip

# The pad ring's views that signoff/chip.toml names, at every corner
CHIP_SIGNOFF_VIEWS = $(CHIP_IO_LEFS) $(foreach corner,slow typ fast,$(CHIP)/views/bondpad_70x70_$(corner).lib)

chip: $(CHIP)/final.gds $(CHIP_SIGNOFF_VIEWS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The lane is a macro from its own flow's abstract and slow-corner timing view
LANE_LEF      ?= $(BUILD)/lane/swell_lane.lef
LANE_LIB_SLOW ?= $(BUILD)/lane/swell_lane_slow.lib
LANE_CELL     := swell_lane

CHIP_SRAMS     := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist
CHIP_IO_LEFS   := $(CHIP)/views/sg13g2_io.lef $(CHIP)/views/bondpad_70x70.lef
CHIP_IO_LIB    := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_BOND_LIB  := $(CHIP)/views/bondpad_70x70_slow.lib
CHIP_SRAM_LEFS := $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/lef/$(sram).lef)
CHIP_SRAM_LIBS := $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)

# Until the lane's flow writes its timing view, synthesis keeps the lane as a
# black box and the layout has no arcs through it
ifneq ($(wildcard $(LANE_LIB_SLOW)),)
CHIP_LANE_LIB   := $(LANE_LIB_SLOW)
CHIP_BLACKBOXES :=
else
CHIP_LANE_LIB   :=
CHIP_BLACKBOXES := swell_lane
endif

# Kit cells first, since the first Liberty file sets the units
CHIP_LIBS       = $(LIB_SLOW) $(CHIP_IO_LIB) $(CHIP_SRAM_LIBS) $(CHIP_LANE_LIB)
CHIP_MACRO_LEFS = $(CHIP_IO_LEFS) $(CHIP_SRAM_LEFS) $(LANE_LEF)
CHIP_VIEWS      = $(CHIP_IO_LEFS) $(CHIP_IO_LIB) $(CHIP_SRAM_LEFS) $(CHIP_SRAM_LIBS) \
                  $(LANE_LEF) $(CHIP_LANE_LIB)

CHIP_SETTINGS := flow/common/setup.tcl flow/chip/settings.tcl $(CHIP_SDC) $(PNR_INPUTS) \
                 $(KIT_VIEWS) $(CHIP_VIEWS) $(CHIP_BOND_LIB)

# The pad views end without END LIBRARY and the bond pad's pin has no
# direction, on which the router stops; run-time copies add both. The bond
# pad's pin is an input, a load on its port's net: as an inout it would
# stand as a second driver of unknown value there, which stops the test
# pins' case analysis at their pads. The kit's
# pad view has the pad sites and the fillers' true obstructions, and its
# corner cell shows the supply rails at its two edges only: the copy draws
# the rails' turns, as its layout has them, so the pad ring's sides join.
$(CHIP)/views/sg13g2_io.lef: $(KIT_IO)/lef/sg13g2_io.lef scripts/pad_views.py
	@mkdir -p $(dir $@)
	@python3 scripts/pad_views.py $< $@

$(CHIP)/views/bondpad_70x70.lef: $(PLATFORM)/lef/bondpad_70x70.lef
	@mkdir -p $(dir $@)
	@{ sed 's/^\( *\)PIN pad$$/&\n\1  DIRECTION INPUT ;/' $<; echo "END LIBRARY"; } > $@

# The bond pad has no Liberty, so the layout's timer would take its 64
# instances for unknown cells; a view with its one pin and no arcs stands in
$(CHIP)/views/bondpad_70x70_%.lib:
	@mkdir -p $(dir $@)
	@printf '%s\n' 'library (bondpad_70x70_$*) {' '  delay_model : table_lookup ;' \
	    '  time_unit : "1ns" ;' '  voltage_unit : "1V" ;' '  current_unit : "1mA" ;' \
	    '  capacitive_load_unit (1, pf) ;' '  pulling_resistance_unit : "1kohm" ;' \
	    '  leakage_power_unit : "1nW" ;' '  nom_process : 1 ;' '  nom_voltage : 1.08 ;' \
	    '  nom_temperature : 125 ;' '  input_threshold_pct_rise : 50 ;' \
	    '  input_threshold_pct_fall : 50 ;' '  output_threshold_pct_rise : 50 ;' \
	    '  output_threshold_pct_fall : 50 ;' '  slew_lower_threshold_pct_rise : 20 ;' \
	    '  slew_lower_threshold_pct_fall : 20 ;' '  slew_upper_threshold_pct_rise : 80 ;' \
	    '  slew_upper_threshold_pct_fall : 80 ;' '  slew_derate_from_library : 1 ;' \
	    '  cell (bondpad_70x70) {' '    area : 4900 ;' \
	    '    dont_use : true ;' '    pin (pad) {' '      direction : input ;' \
	    '      capacitance : 0 ;' '    }' '  }' '}' > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The lane is a macro: its timing view stands for its RTL, or its RTL gives
# the ports of a black box
CHIP_SYNTH_RTL = $(if $(CHIP_LANE_LIB),$(filter-out rtl/swell_lane.sv rtl/lane_trig_rom.sv,$(CHIP_RTL)),$(CHIP_RTL))

$(CHIP)/synth.in: FORCE
	@$(STAMP) $@ $(SYNTH_STAMP) $(CHIP_TOP) $(CHIP_BLACKBOXES) -- $(CHIP_DESIGN) $(CHIP_RTL) \
	    $(CHIP_SDC) $(SYNTH_INPUTS) $(KIT_VIEWS) $(CHIP_IO_LIB) $(CHIP_SRAM_LIBS) $(CHIP_LANE_LIB)

$(CHIP)/synth.done: SYNTH_TOP        = $(CHIP_TOP)
$(CHIP)/synth.done: SYNTH_FILES      = $(CHIP_SYNTH_RTL)
$(CHIP)/synth.done: SYNTH_BLACKBOXES = $(CHIP_BLACKBOXES)
$(CHIP)/synth.done: SYNTH_SDC        = constraints/chip_synth.sdc
$(CHIP)/synth.done: SYNTH_LIBS       = $(CHIP_LIBS)
$(CHIP)/synth.done: SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEF)
$(CHIP)/synth.done: SYNTH_OUT        = $(CHIP)/synth
$(CHIP)/synth.done: $(CHIP)/synth.in
	$(synth_run)
	@touch $@

# The layout is built from the RTL of release 1.2, which the layout patch
# restores in a copy, and the RTL repairs after it enter by ECO in the patch
# stage (flow/chip/patch.tcl). Sign-off compares the layout with the
# synthesis of the RTL as it stands.
CHIP_LAYOUT_PATCH := flow/chip/layout_rtl.patch
CHIP_LAYOUT_RTL    = $(addprefix $(CHIP)/layout_rtl/,$(CHIP_SYNTH_RTL))
CHIP_NETLIST      := $(CHIP)/layout_synth/synth.v

$(CHIP)/layout_rtl.in: FORCE
	@$(STAMP) $@ -- $(CHIP_RTL) $(CHIP_LAYOUT_PATCH)

$(CHIP)/layout_rtl.done: $(CHIP)/layout_rtl.in
	@rm -rf $(CHIP)/layout_rtl
	@mkdir -p $(CHIP)/layout_rtl
	@cp --parents $(CHIP_RTL) $(CHIP)/layout_rtl
	@patch --quiet --forward -p1 -d $(CHIP)/layout_rtl < $(CHIP_LAYOUT_PATCH)
	@touch $@

$(CHIP)/layout_synth.in: $(CHIP)/layout_rtl.done FORCE
	@$(STAMP) $@ $(SYNTH_STAMP) $(CHIP_TOP) $(CHIP_BLACKBOXES) -- $(CHIP_DESIGN) $(CHIP_LAYOUT_RTL) \
	    $(CHIP_SDC) $(SYNTH_INPUTS) $(KIT_VIEWS) $(CHIP_IO_LIB) $(CHIP_SRAM_LIBS) $(CHIP_LANE_LIB)

$(CHIP)/layout_synth.done: SYNTH_TOP        = $(CHIP_TOP)
$(CHIP)/layout_synth.done: SYNTH_FILES      = $(CHIP_LAYOUT_RTL)
$(CHIP)/layout_synth.done: SYNTH_BLACKBOXES = $(CHIP_BLACKBOXES)
$(CHIP)/layout_synth.done: SYNTH_SDC        = constraints/chip_synth.sdc
$(CHIP)/layout_synth.done: SYNTH_LIBS       = $(CHIP_LIBS)
$(CHIP)/layout_synth.done: SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEF)
$(CHIP)/layout_synth.done: SYNTH_OUT        = $(CHIP)/layout_synth
$(CHIP)/layout_synth.done: $(CHIP)/layout_synth.in
	$(synth_run)
	@touch $@

# Outline figures at 53% utilization, from the chip netlist and the lane's;
# recorded in flow/chip/settings.tcl when the RTL is frozen
chip-outline: $(CHIP)/synth.done $(LANE)/synth.done
	python3 scripts/floorplan_chip.py outline --netlist $(CHIP)/synth/synth.v --top $(CHIP_TOP) \
	    --lane-netlist $(LANE)/synth/synth.v --lib $(LIB_SLOW) \
	    $(addprefix --lef ,$(CHIP_SRAM_LEFS)) --json $(CHIP)/outline.json

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(CHIP)/%.done: PNR_LEVEL      = chip
$(CHIP)/%.done: PNR_STAGE      = $*
$(CHIP)/%.done: PNR_DIR        = $(CHIP)
$(CHIP)/%.done: PNR_NETLIST    = $(CHIP_NETLIST)
$(CHIP)/%.done: PNR_LIBS       = $(CHIP_LIBS) $(CHIP_BOND_LIB)
$(CHIP)/%.done: PNR_MACRO_LEFS = $(CHIP_MACRO_LEFS)
$(CHIP)/%.done: PNR_ALLOW      = $(CHIP_PNR_ALLOW)

$(CHIP)/floorplan.in: $(CHIP)/layout_synth.done $(CHIP_IO_LEFS) $(CHIP_BOND_LIB) FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP_NETLIST) flow/chip/floorplan.tcl flow/chip/pads.tcl \
	    scripts/floorplan_chip.py flow/scripts/scan_swap.tcl $(CHIP_SETTINGS)

$(CHIP)/pdn.in: $(CHIP)/floorplan.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/floorplan.odb flow/chip/pdn.tcl $(CHIP_SETTINGS)

$(CHIP)/place.in: $(CHIP)/pdn.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/pdn.odb flow/chip/place.tcl flow/chip/pads.tcl flow/chip/checks.tcl \
	    flow/scripts/scan_stitch.tcl $(CHIP_SETTINGS)

# The stages behind the tree read both corners themselves
CHIP_FAST_LIBS = $(LIB_FAST) $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib) \
                 $(BUILD)/lane/swell_lane_fast.lib $(CHIP)/views/bondpad_70x70_fast.lib
CHIP_CORNER_STAGES := $(CHIP)/cts.done $(CHIP)/route.done $(CHIP)/eco.done $(CHIP)/trim.done \
                      $(CHIP)/skew.done $(CHIP)/patch.done $(CHIP)/finish.done

$(CHIP_CORNER_STAGES): private PNR_LIBS =
$(CHIP_CORNER_STAGES): private export CHIP_LIBS_SLOW = $(CHIP_LIBS) $(CHIP_BOND_LIB)
$(CHIP_CORNER_STAGES): private export CHIP_LIBS_FAST = $(CHIP_FAST_LIBS)

$(CHIP)/cts.in: $(CHIP)/place.done $(CHIP)/views/bondpad_70x70_fast.lib FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/place.odb flow/chip/cts.tcl flow/chip/corners.tcl \
	    flow/chip/checks.tcl flow/chip/pads.tcl $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

$(CHIP)/route.in: $(CHIP)/cts.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/cts.odb flow/chip/route.tcl flow/chip/corners.tcl \
	    flow/chip/checks.tcl $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

# The routed repair extracts with the kit's rules, as the lane's flow does
$(CHIP)/eco.done: private export RCX_RULES := $(LANE_RCX)
$(CHIP)/eco.done: private PNR_ALLOW = $(CHIP_PNR_ALLOW),$(CHIP_ECO_ALLOW)

$(CHIP)/eco.in: $(CHIP)/route.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/route.odb flow/chip/eco.tcl flow/chip/routed.tcl flow/scripts/drop_spef_nets.py \
	    flow/chip/corners.tcl flow/chip/checks.tcl $(LANE_RCX) $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

# The last targeted repairs, on extracted parasitics of the repaired layout
$(CHIP)/trim.done: private export RCX_RULES := $(LANE_RCX)
$(CHIP)/trim.done: private PNR_ALLOW = $(CHIP_PNR_ALLOW),$(CHIP_ECO_ALLOW)

$(CHIP)/trim.in: $(CHIP)/eco.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/eco.odb flow/chip/trim.tcl flow/chip/routed.tcl flow/scripts/drop_spef_nets.py \
	    flow/chip/corners.tcl flow/chip/checks.tcl $(LANE_RCX) $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

# The core clock balanced on the routed tree's extraction, vias included
# (specification section 14.2); the patch stage takes its layout
chip-skew: $(CHIP)/skew.done

$(CHIP)/skew.done: private export RCX_RULES := $(LANE_RCX)
$(CHIP)/skew.done: private export KIT_TECH_LEF := $(KIT_TECH_LEF)
$(CHIP)/skew.done: private PNR_ALLOW = $(CHIP_PNR_ALLOW),$(CHIP_SKEW_ALLOW)

$(CHIP)/skew.in: $(CHIP)/trim.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/trim.odb flow/chip/skew.tcl flow/chip/routed.tcl flow/scripts/drop_spef_nets.py \
	    flow/scripts/cut_resistance.tcl $(KIT_TECH_LEF) flow/chip/corners.tcl flow/chip/checks.tcl \
	    $(LANE_RCX) $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

# The RTL repairs after release 1.2 by ECO on the balanced layout
$(CHIP)/patch.done: private export PATCH_NETLIST := $(CHIP)/synth/synth.v
$(CHIP)/patch.done: private export PATCH_LAYOUT := $(CHIP_NETLIST)
$(CHIP)/patch.done: private PNR_ALLOW = $(CHIP_PNR_ALLOW),$(CHIP_ECO_ALLOW)

$(CHIP)/patch.in: $(CHIP)/skew.done $(CHIP)/synth.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/skew.odb $(CHIP)/synth/synth.v $(CHIP_NETLIST) flow/chip/patch.tcl \
	    flow/scripts/eco_cones.py flow/chip/routed.tcl flow/chip/corners.tcl flow/chip/checks.tcl \
	    $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

# The core ring's TopMetal2 sides set apart on the patched layout (kit rule
# TM2.bR); nothing below TopMetal1 moves
$(CHIP)/ring.in: $(CHIP)/patch.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/patch.odb flow/chip/ring.tcl $(CHIP_SETTINGS)

$(CHIP)/finish.in: $(CHIP)/ring.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(CHIP)/ring.odb flow/chip/finish.tcl flow/chip/corners.tcl \
	    flow/chip/checks.tcl $(CHIP_SETTINGS) $(CHIP_FAST_LIBS)

$(CHIP)/floorplan.done $(CHIP)/pdn.done $(CHIP)/place.done $(CHIP)/cts.done $(CHIP)/route.done \
    $(CHIP)/eco.done $(CHIP)/trim.done $(CHIP)/skew.done $(CHIP)/patch.done $(CHIP)/ring.done \
    $(CHIP)/finish.done: \
    $(CHIP)/%.done: $(CHIP)/%.in
	$(pnr_run)
	@touch $@

# Slack by clock group and the clock figures of a stage, one corner to a
# session: report_STAGE_CORNER.done, with reports/STAGE_CORNER.rpt
$(CHIP)/report_%.done: private PNR_SCRIPT = report
$(CHIP)/report_%_slow.done: private PNR_LIBS = $(CHIP_LIBS) $(CHIP_BOND_LIB)
$(CHIP)/report_%_fast.done: private PNR_LIBS = $(CHIP_FAST_LIBS)
$(CHIP)/report_%.done: private PNR_STAGE = report_$*
$(CHIP)/report_cts_slow.done $(CHIP)/report_cts_fast.done: $(CHIP)/report_%.done: $(CHIP)/cts.done \
    flow/chip/report.tcl
	$(pnr_run)
	@touch $@

$(CHIP)/report_final_slow.done $(CHIP)/report_final_fast.done: $(CHIP)/report_%.done: \
    $(CHIP)/finish.done flow/chip/report.tcl
	$(pnr_run)
	@touch $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The routed DEF takes the layouts of the kit's cells, pads, bond pad and
# SRAMs and the lane's own GDS; until the lane flow has written it, the lane
# stays its LEF abstract and the decks cannot pass. The seal ring is the
# kit's, for the die of settings.tcl.
CHIP_DIE      := $(shell sed -n 's/^set die_size *//p' flow/chip/settings.tcl)
LANE_GDS      ?= $(BUILD)/lane/final.gds
CHIP_LANE_GDS := $(wildcard $(LANE_GDS))
CHIP_GDS_LEFS  = $(TECH_LEF) $(CELL_LEF) $(CHIP_MACRO_LEFS)
CHIP_CELL_GDS  = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_IO)/gds/sg13g2_io.gds \
                 $(PLATFORM)/gds/bondpad_70x70.gds \
                 $(foreach sram,$(CHIP_SRAMS),$(KIT_SRAM)/gds/$(sram).gds) $(CHIP_LANE_GDS)
KLAYOUT_KIT    = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz

$(CHIP)/gds/sealring.gds: flow/chip/settings.tcl
	@mkdir -p $(dir $@)
	$(KLAYOUT_KIT) -r $(KIT)/libs.tech/klayout/tech/scripts/sealring.py \
	    -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) -rd output=$@ > $(CHIP)/logs/sealring.log 2>&1

# The lane's GDS is the lane flow's product: the stamp reads it, and this
# flow never remakes it
$(CHIP)/gds/merged.in: FORCE
	@$(STAMP) $@ -- $(CHIP_CELL_GDS) scripts/stream_chip.py

$(CHIP)/gds/merged.gds: $(CHIP)/finish.done $(CHIP)/gds/sealring.gds $(CHIP)/gds/merged.in
	python3 scripts/stream_chip.py --def $(CHIP)/final.def $(addprefix --lef ,$(CHIP_GDS_LEFS)) \
	    --map $(PLATFORM)/sg13g2.map $(addprefix --gds ,$(CHIP_CELL_GDS)) \
	    $(if $(CHIP_LANE_GDS),,--abstract $(LANE_CELL)) --seal $(CHIP)/gds/sealring.gds \
	    --out $@ > $(CHIP)/logs/stream.log 2>&1 || { tail -n 20 $(CHIP)/logs/stream.log; exit 1; }
	@grep "^stream:" $(CHIP)/logs/stream.log

# Metal fill is the kit's; Activ and GatPoly fill is the chip's own, in the
# gaps between the cells' outlines, since the kit's takes far longer there
$(CHIP)/gds/metal_fill.gds: $(CHIP)/gds/merged.gds
	cd $(CHIP)/gds && $(KLAYOUT_KIT) -r $(KIT)/libs.tech/klayout/tech/scripts/filler.py \
	    -rd output_file=metal_fill.gds -rd no_activ merged.gds > ../logs/metal_fill.log 2>&1 \
	    || { tail -n 20 ../logs/metal_fill.log; exit 1; }

$(CHIP)/final.gds: $(CHIP)/gds/metal_fill.gds scripts/fill_chip.py scripts/metal_fill.py \
    scripts/metal_coverage.py
	python3 scripts/fill_chip.py $< --out $@ > $(CHIP)/logs/fill.log 2>&1 \
	    || { tail -n 20 $(CHIP)/logs/fill.log; exit 1; }
	@grep "^fill:" $(CHIP)/logs/fill.log
	@python3 scripts/metal_coverage.py $@ --threads $(THREADS) > $(CHIP)/logs/coverage.log 2>&1 \
	    || { cat $(CHIP)/logs/coverage.log; rm -f $@; exit 1; }
	@grep -v "^coverage:  " $(CHIP)/logs/coverage.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# OpenROAD draws the saved DEF; the pictures of the floorplan and of the
# routed chip are committed
CHIP_PICTURE = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHIP_MACRO_LEFS)" \
               BUILD_DIR=$(CHIP) QT_QPA_PLATFORM=offscreen

chip-picture: $(CHIP)/floorplan.done $(CHIP)/finish.done flow/chip/picture.tcl
	$(CHIP_PICTURE) STAGE=floorplan IMAGE=$(CHIP)/floorplan.png RESOLUTION=2.5 \
	    openroad -no_init -exit flow/chip/picture.tcl > $(CHIP)/logs/picture.log 2>&1
	$(CHIP_PICTURE) STAGE=final IMAGE=$(CHIP)/final.png RESOLUTION=4.5 \
	    openroad -no_init -exit flow/chip/picture.tcl >> $(CHIP)/logs/picture.log 2>&1
	cp $(CHIP)/floorplan.png doc/floorplan_chip.png
	cp $(CHIP)/final.png doc/chip.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The constraints against the limits in every mode, on the synthesized
# netlist until the lane's abstract lets the chip be placed in CI

early-chip: $(CHIP)/synth.done $(CHIP_SIGNOFF_VIEWS)
	$(SIGNOFF) signoff/chip.toml --early $(CHIP)/synth/synth.v --out $(BUILD)/signoff/chip.early

early-chip-layout: $(CHIP)/place.done $(CHIP_SIGNOFF_VIEWS)
	$(SIGNOFF) signoff/chip.toml --early $(CHIP)/place.def --out $(BUILD)/signoff/chip.early

bench-chip: $(CHIP_SIGNOFF_VIEWS)
	$(SIGNOFF) signoff/chip.toml --only lock,design,bench --out $(BUILD)/signoff/chip.bench

# The whole sign-off from a clean checkout: the routed lane and its views
# first, then the chip to its GDS, each in a make call of its own, so that
# the chip's stages find the lane's files when they are read
signoff-chip:
	$(MAKE) lane-final
	$(MAKE) chip
	$(SIGNOFF) signoff/chip.toml --out $(BUILD)/signoff/chip

ci-chip: bench-chip early-chip
