# ============================================================================
# Makefile
# Builds and checks every level of Swell-Demod
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Every tool runs on this many threads, so that runs repeat
THREADS := 4
BUILD   := build

include flow/common/kit.mk
include tools/flow.mk

STAMP   := flow/common/stamp.sh
DESIGN  := python3 flow/scripts/design_files.py
SIGNOFF := signoff run -j $(THREADS)

.PHONY: all lane bench ci signoff FORCE
.PHONY: lane-final lane-picture signoff-lane
.PHONY: formal-lane mutants-chip bench-lane equiv-lane early-lane floorplan-check-lane floorplan-tests bench-chip ci-chip
FORCE:

all: lane

# ============================================================================
# Lane
# ============================================================================

# A stage reruns when the hash of its inputs (STAGE.in) changes. Each stage
# saves STAGE.odb and STAGE.def, and the next one starts from the database.

LANE          := $(BUILD)/lane
LANE_DESIGN   := designs/lane.json
LANE_TOP      := $(shell $(DESIGN) $(LANE_DESIGN) top)
LANE_RTL      := $(shell $(DESIGN) $(LANE_DESIGN) files)
LANE_CLOCKS   := $(shell $(DESIGN) $(LANE_DESIGN) clocks)
LANE_SDC      := constraints/lane_func.sdc constraints/lane_ports.sdc constraints/lane_synth.sdc
LANE_SETTINGS := flow/common/setup.tcl flow/lane/settings.tcl $(LANE_SDC) $(PNR_INPUTS) $(KIT_VIEWS)

LANE_VIEWS    := $(LANE)/abstract.done $(LANE)/view_slow.done $(LANE)/view_typ.done \
                 $(LANE)/view_fast.done

# Extraction rules of the kit, which sign-off reads too
LANE_RCX      := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_CELL_GDS  := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_GDS_MAP   := $(KIT)/libs.tech/klayout/tech/sg13g2.map

# CI stops at placement; the routed lane, its GDS and the chip's views of it
# come from lane-final
lane: $(LANE)/place.done $(LANE)/reports/place_paths_by_module.txt

lane-final: $(LANE)/final.gds $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(LANE)/synth.in: FORCE
	@$(STAMP) $@ $(SYNTH_STAMP) $(LANE_TOP) -- $(LANE_DESIGN) $(LANE_RTL) $(LANE_SDC) \
	    $(SYNTH_INPUTS) $(KIT_VIEWS)

$(LANE)/synth.done: SYNTH_TOP   = $(LANE_TOP)
$(LANE)/synth.done: SYNTH_FILES = $(LANE_RTL)
$(LANE)/synth.done: SYNTH_SDC   = constraints/lane_synth.sdc
$(LANE)/synth.done: SYNTH_LIBS  = $(LIB_SLOW)
$(LANE)/synth.done: SYNTH_LEFS  = $(TECH_LEF) $(CELL_LEF)
$(LANE)/synth.done: SYNTH_OUT   = $(LANE)/synth
$(LANE)/synth.done: $(LANE)/synth.in
	$(synth_run)
	@touch $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(LANE)/%.done: PNR_LEVEL   = lane
$(LANE)/%.done: PNR_STAGE   = $*
$(LANE)/%.done: PNR_DIR     = $(LANE)
$(LANE)/%.done: PNR_NETLIST = $(LANE)/synth/synth.v
$(LANE)/%.done: PNR_LIBS    = $(LIB_SLOW)

$(LANE)/floorplan.in: $(LANE)/synth.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/synth/synth.v flow/lane/floorplan.tcl \
	    flow/scripts/scan_swap.tcl $(LANE_SETTINGS)

$(LANE)/pdn.in: $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/floorplan.odb flow/lane/pdn.tcl $(LANE_SETTINGS)

$(LANE)/place.in: $(LANE)/pdn.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/pdn.odb flow/lane/place.tcl \
	    flow/scripts/scan_stitch.tcl $(LANE_SETTINGS)

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

# These stages repair and time the slow and fast corners together, so the
# common setup reads no Liberty and flow/lane/corners.tcl reads both
LANE_ROUTED := $(LANE)/cts.done $(LANE)/route.done $(LANE)/finish.done

$(LANE_ROUTED): PNR_LIBS =
$(LANE_ROUTED): PNR_ALLOW = $(LANE_PNR_ALLOW)
$(LANE_ROUTED): export LIB_SLOW := $(LIB_SLOW)
$(LANE_ROUTED): export LIB_FAST := $(LIB_FAST)
$(LANE)/finish.done: export RCX_RULES := $(LANE_RCX)

$(LANE)/cts.in: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/place.odb flow/lane/cts.tcl flow/lane/corners.tcl \
	    $(LIB_FAST) $(LANE_SETTINGS)

$(LANE)/route.in: $(LANE)/cts.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/cts.odb flow/lane/route.tcl flow/lane/corners.tcl \
	    $(LIB_FAST) $(LANE_SETTINGS)

$(LANE)/finish.in: $(LANE)/route.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/route.odb flow/lane/finish.tcl flow/lane/corners.tcl \
	    $(LIB_FAST) $(LANE_RCX) $(LANE_SETTINGS)

# The kit's cell layouts replace the LEF abstracts of the final DEF
$(LANE)/routed.gds: $(LANE)/finish.done flow/lane/stream.py $(KIT_CELL_GDS) $(KIT_GDS_MAP)
	klayout -zz -r flow/lane/stream.py -rd def_file=$(LANE)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF)" -rd cells_gds=$(KIT_CELL_GDS) \
	    -rd map=$(KIT_GDS_MAP) -rd out=$@ > $(LANE)/logs/stream.log 2>&1 \
	    || { tail -n 20 $(LANE)/logs/stream.log; exit 1; }
	@grep -h "^stream:" $(LANE)/logs/stream.log

# The chip's filler leaves macros alone, so the lane brings its own Metal2 to
# Metal5 fill; the chip's 800 um windows need 25% of each layer
LANE_FILL_LAYERS   := Metal2 Metal3 Metal4 Metal5
LANE_FILL_COVERAGE := 0.22

$(LANE)/final.gds: $(LANE)/routed.gds scripts/metal_fill.py
	python3 scripts/metal_fill.py $< --out $@ --layers $(LANE_FILL_LAYERS) \
	    --min-coverage $(LANE_FILL_COVERAGE) > $(LANE)/logs/fill.log 2>&1 \
	    || { tail -n 20 $(LANE)/logs/fill.log; exit 1; }
	@cat $(LANE)/logs/fill.log

# ----------------------------------------------------------------------------
# Views for the chip
# ----------------------------------------------------------------------------

# The chip reads the routed lane as a macro: its abstract LEF and a timing
# view of each corner, build/lane/swell_lane.lef and swell_lane_CORNER.lib
$(LANE)/abstract.in: $(LANE)/finish.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) -- $(LANE)/final.odb flow/lane/abstract.tcl $(LANE_SETTINGS)

$(LANE)/view_slow.in $(LANE)/view_typ.in $(LANE)/view_fast.in: $(LANE)/finish.done FORCE
	@$(STAMP) $@ $(PNR_STAMP) $(PNR_LIBS) -- $(LANE)/final.odb flow/lane/view.tcl $(LANE_RCX) \
	    flow/scripts/cut_resistance.tcl $(KIT_TECH_LEF) $(LANE_SETTINGS)

$(LANE)/view_%.done: PNR_SCRIPT = view
$(LANE)/view_%.done: export RCX_RULES := $(LANE_RCX)
$(LANE)/view_%.done: export KIT_TECH_LEF := $(KIT_TECH_LEF)
$(LANE)/view_slow.in $(LANE)/view_slow.done: PNR_LIBS = $(LIB_SLOW)
$(LANE)/view_typ.in $(LANE)/view_typ.done: PNR_LIBS = $(LIB_TYP)
$(LANE)/view_fast.in $(LANE)/view_fast.done: PNR_LIBS = $(LIB_FAST)

$(LANE)/floorplan.done $(LANE)/pdn.done $(LANE)/place.done $(LANE_ROUTED) $(LANE_VIEWS): \
    $(LANE)/%.done: $(LANE)/%.in
	$(pnr_run)
	@touch $@

# OpenROAD draws the final DEF; the picture is committed
lane-picture: $(LANE)/finish.done flow/lane/picture.tcl
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) BUILD_DIR=$(LANE) IMAGE=$(LANE)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lane/picture.tcl \
	    > $(LANE)/logs/picture.log 2>&1 || { tail -n 20 $(LANE)/logs/picture.log; exit 1; }
	cp $(LANE)/final.png doc/lane.png

# Long paths of the placement, by module, for the RTL's owners
$(LANE)/reports/place_paths_by_module.txt: $(LANE)/place.done flow/scripts/paths_by_module.py
	python3 flow/scripts/paths_by_module.py $(LANE)/reports/place_paths.json > $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist, scan stitched, against the RTL in function mode
equiv-lane: EQUIV_TOP          = $(LANE_TOP)
equiv-lane: EQUIV_FILES        = $(LANE_RTL)
equiv-lane: EQUIV_LIBS         = $(LIB_SLOW)
equiv-lane: EQUIV_NETLIST      = $(LANE)/place.v
equiv-lane: EQUIV_SYNTH        = $(LANE)/synth/synth.v
equiv-lane: EQUIV_STAGES       = $(LANE)/synth/stages
equiv-lane: EQUIV_CLOCKS       = $(LANE_CLOCKS)
equiv-lane: EQUIV_CONSTANTS    = scan_en:0
equiv-lane: EQUIV_REMOVE_PORTS = scan_out
equiv-lane: EQUIV_DIR          = $(LANE)/equiv
equiv-lane: $(LANE)/place.done
	$(equiv_run)

early-lane: $(LANE)/place.done
	$(SIGNOFF) signoff/lane.toml --early $(LANE)/place.def

floorplan-check-lane: $(LANE)/place.done
	python3 scripts/check_floorplan.py flow/lane/rules.toml $(LANE)/place.def

# Mutants and coverage join the bench once it passes, as they do at every landing
bench-lane:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lane.bench

# The whole sign-off of the routed lane, rebuilt from the sources
signoff-lane: lane-final
	$(SIGNOFF) signoff/lane.toml --out $(BUILD)/signoff/lane

# ============================================================================
# Chip
# ============================================================================

# The chip level adds its stages and checks in flow/chip/chip.mk, which
# defines at least the targets bench-chip and ci-chip.
ifeq ($(wildcard flow/chip/chip.mk),)
bench-chip ci-chip:
	@echo "$@: flow/chip/chip.mk is not written yet" >&2
	@exit 1
else
include flow/chip/chip.mk
endif

# Own checks: scan shift, unknowns after reset, utilization, timing across
# the hierarchy, clock tree, bank slack, current density and drop split
-include scripts/checks.mk
-include scripts/timing_checks.mk
include scripts/floorplan.mk
include scripts/handoff.mk

# ============================================================================
# Project targets
# ============================================================================

bench: bench-lane bench-chip mutants-chip

# The chip bench's coverage and mutants, beside its bench run in chip.mk
mutants-chip:
	$(SIGNOFF) signoff/chip.toml --only coverage,mutants --out $(BUILD)/signoff/chip.mutants

# Proofs of the two lane mutants that no test can show, each with a fault
# task that must fail
formal-lane:
	$(MAKE) -C tb/formal OUT=$(abspath $(BUILD))/formal

# The floorplan check must pass on the lane and the chip and fail on each bad case
floorplan-tests:
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan

ci: bench formal-lane lane equiv-lane early-lane floorplan-check-lane floorplan-tests floorplan-check-chip ci-chip \
    check-antenna-strict-cases check-recommended-cases

# Every level from a clean checkout to its GDS with its whole sign-off, then
# the project's own checks. Each part runs even when an earlier one fails.
OWN_CHECKS := check-scan-lane check-scan-chip check-xprop check-status-pins check-utilization check-own-tests \
              timing-checks formal-lane

signoff:
	status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-chip || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
