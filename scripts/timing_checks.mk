# ============================================================================
# timing_checks.mk
# Flat timing, clock tree, bank slack, EM and IR split
# ============================================================================

TCHECKS        := $(BUILD)/tchecks
TCHECK_THREADS := 2
TCHECK_CASES   := tests/cases/checks
TCHECK_STA     := sta -no_init -no_splash -threads $(TCHECK_THREADS) -exit
TCHECK_OUT     := $(TCHECKS)

.PHONY: timing-checks flat-timing clock-tree bank-slack em-check ir-split timing-checks-bad

timing-checks: flat-timing clock-tree bank-slack em-check ir-split

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

TREE_CLOCK        := core_clk
TREE_INSERTION_NS := 3.5
TREE_SKEW_NS      := 0.6
BANK_INSTANCES    := u_core.u_bank*.u_mem
IR_TOTAL_PCT      := 3.0

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

TCHECK_TOP     := swell_demod
TCHECK_BLOCK   := swell_lane
TCHECK_MODES   := func shift
TCHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TCHECK_SRAMS   := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist

# The kit's SRAMs have no fast view at -40 C, so their -55 C view stands in
TCHECK_LIBS_slow_1p08V_125C := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach sram,$(TCHECK_SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
TCHECK_LIBS_fast_1p32V_m40C := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach sram,$(TCHECK_SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)

# Each mode's SDC files, as the chip's sign-off configuration lists them
toml_sdc = $(shell python3 -c "import sys, tomllib; modes = tomllib.load(open(sys.argv[1], 'rb'))['mode']; \
    print(*next((mode['sdc'] for mode in modes if mode['name'] == sys.argv[2]), []))" signoff/chip.toml $(1))
$(foreach mode,$(TCHECK_MODES),$(eval TCHECK_SDC_$(mode) := $(call toml_sdc,$(mode))))

TCHECK_MACRO_LEFS := $(BUILD)/chip/views/sg13g2_io.lef $(BUILD)/chip/views/bondpad_70x70.lef \
    $(foreach sram,$(TCHECK_SRAMS),$(KIT_SRAM)/lef/$(sram).lef) $(BUILD)/lane/swell_lane.lef

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A whole sign-off run of each level writes its final netlist, the parasitics
# of each corner (% stands for the corner) and the drop analysis
TCHECK_CHIP_RUN     ?= $(BUILD)/signoff/chip
TCHECK_LANE_RUN     ?= $(BUILD)/signoff/lane
TCHECK_CHIP_NETLIST ?= $(TCHECK_CHIP_RUN)/layout/final.v
TCHECK_LANE_NETLIST ?= $(TCHECK_LANE_RUN)/layout/final.v
TCHECK_CHIP_SPEF    ?= $(TCHECK_CHIP_RUN)/parasitics/%.spef
TCHECK_LANE_SPEF    ?= $(TCHECK_LANE_RUN)/parasitics/%.spef

# Before that run, TCHECK_INPUT=placed reads the placed netlists with
# parasitics estimated from placement. Both corners share one estimate, and
# the clocks have no tree yet.
TCHECK_PLACED := $(TCHECKS)/placed
ifeq ($(TCHECK_INPUT),placed)
TCHECK_CHIP_NETLIST := $(TCHECK_PLACED)/chip.v
TCHECK_LANE_NETLIST := $(TCHECK_PLACED)/lane.v
TCHECK_CHIP_SPEF    := $(TCHECK_PLACED)/chip.spef
TCHECK_LANE_SPEF    := $(TCHECK_PLACED)/lane.spef
flat-timing clock-tree bank-slack: $(TCHECK_PLACED)/chip.spef $(TCHECK_PLACED)/lane.spef
endif

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session of a script on the flat chip: script, mode, corner
flat_session = env CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(TCHECK_LIBS_$(3))" CHECK_SDC="$(TCHECK_SDC_$(2))" \
    CHECK_TOP=$(TCHECK_TOP) CHECK_BLOCK=$(TCHECK_BLOCK) CHIP_NETLIST=$(TCHECK_CHIP_NETLIST) LANE_NETLIST=$(TCHECK_LANE_NETLIST) \
    CHIP_SPEF=$(subst %,$(3),$(TCHECK_CHIP_SPEF)) LANE_SPEF=$(subst %,$(3),$(TCHECK_LANE_SPEF)) \
    TREE_CLOCK=$(TREE_CLOCK) TREE_INSERTION_NS=$(TREE_INSERTION_NS) TREE_SKEW_NS=$(TREE_SKEW_NS) \
    BANK_INSTANCES='$(BANK_INSTANCES)' BANK_CSV=$(TCHECK_OUT)/bank_slack.$(3).csv \
    $(TCHECK_STA) scripts/$(1).tcl

# Runs every mode and corner in turn and shows the figures, leaving the
# shell variable status at 1 if any session failed
run_sessions = status=0; $(foreach mode,$(2),$(foreach corner,$(3),\
    $(call flat_session,$(1),$(mode),$(corner)) > $(TCHECKS)/$(1).$(mode).$(corner).log 2>&1 || status=1; \
    grep -E '^(  |$(1):|Error)' $(TCHECKS)/$(1).$(mode).$(corner).log || true;))

# A check must reach its own FAIL verdict on its bad case. Passing it, or
# stopping without a verdict, fails the target.
define expect_fail
	@mkdir -p $(TCHECKS)/bad
	@if $(1) > $(TCHECKS)/bad/$@.log 2>&1; then echo "$@: the check passed its bad case"; exit 1; fi
	@grep -E -q '$(2)' $(TCHECKS)/bad/$@.log || { tail -n 20 $(TCHECKS)/bad/$@.log; \
	    echo "$@: the check stopped without its verdict"; exit 1; }
	@echo "$@: failed as it must"
endef

# ----------------------------------------------------------------------------
# Flat timing, clock tree and bank slack
# ----------------------------------------------------------------------------

flat-timing: bad.flat-timing
	@mkdir -p $(TCHECKS)
	@$(call run_sessions,flat_timing,$(TCHECK_MODES),$(TCHECK_CORNERS)) exit $$status

clock-tree: bad.clock-tree bad.clock-lead
	@mkdir -p $(TCHECKS)
	@$(call run_sessions,clock_tree,func,$(TCHECK_CORNERS)) exit $$status

# The slack table is written even when a bank misses
bank-slack: bad.bank-slack
	@mkdir -p $(TCHECKS)
	@rm -f $(TCHECKS)/bank_slack*.csv
	@$(call run_sessions,bank_slack,func,$(TCHECK_CORNERS)) \
	    { head -n 1 $(TCHECKS)/bank_slack.$(firstword $(TCHECK_CORNERS)).csv; \
	      $(foreach corner,$(TCHECK_CORNERS),tail -n +2 $(TCHECKS)/bank_slack.$(corner).csv;) } \
	    > $(TCHECKS)/bank_slack.csv || status=1; \
	    echo "bank slack table: $(TCHECKS)/bank_slack.csv"; exit $$status

# ----------------------------------------------------------------------------
# Current density and drop
# ----------------------------------------------------------------------------

em-check: em-check.lane em-check.chip

.PHONY: em-check.lane em-check.chip
em-check.lane: EM_RUN  = $(TCHECK_LANE_RUN)
em-check.lane: EM_LEFS = $(TECH_LEF) $(CELL_LEF)
em-check.chip: EM_RUN  = $(TCHECK_CHIP_RUN)
em-check.chip: EM_LEFS = $(TECH_LEF) $(CELL_LEF) $(TCHECK_MACRO_LEFS)

# Every supply net that the drop analysis wrote; with none, the check is
# handed the missing file's name and fails on it
em-check.lane em-check.chip: bad.em-check
	python3 scripts/em_check.py $(addprefix --lef ,$(EM_LEFS)) --def $(EM_RUN)/layout/final.def \
	    $(or $(wildcard $(EM_RUN)/ir/*.current.csv),$(EM_RUN)/ir/NET.current.csv)

ir-split: bad.ir-split bad.ir-split-missing
	python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) \
	    --level chip signoff/chip.limits.toml $(TCHECK_CHIP_RUN)/report.json \
	    --level lane signoff/lane.limits.toml $(TCHECK_LANE_RUN)/report.json

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# A small chip with two lane copies and one bank: a 0.5 ns clock, a lane and
# the bank's request register behind three delay cells, and the bank's clock
# straight from the port
TCHECK_SMALL := $(TCHECK_CASES)/timing_small
TCHECK_BAD   := bad.flat-timing bad.clock-tree bad.clock-lead bad.bank-slack

$(TCHECK_BAD): TCHECK_TOP          = chip_case
$(TCHECK_BAD): TCHECK_BLOCK        = lane_case
$(TCHECK_BAD): TCHECK_SDC_func     = $(TCHECK_SMALL)/func.sdc
$(TCHECK_BAD): TCHECK_CHIP_NETLIST = $(TCHECK_SMALL)/chip.v
$(TCHECK_BAD): TCHECK_LANE_NETLIST = $(TCHECK_SMALL)/lane.v
$(TCHECK_BAD): TCHECK_CHIP_SPEF    = $(TCHECK_SMALL)/chip.spef
$(TCHECK_BAD): TCHECK_LANE_SPEF    = $(TCHECK_SMALL)/lane.spef
$(TCHECK_BAD): TCHECK_OUT          = $(TCHECKS)/bad

# With limits that no tree could miss, only the SRAM clock's lead remains
bad.clock-lead: TREE_INSERTION_NS = 100
bad.clock-lead: TREE_SKEW_NS      = 100

.PHONY: $(TCHECK_BAD) bad.em-check bad.ir-split bad.ir-split-missing
timing-checks-bad: $(TCHECK_BAD) bad.em-check bad.ir-split bad.ir-split-missing

bad.flat-timing:
	$(call expect_fail,$(call flat_session,flat_timing,func,slow_1p08V_125C),^flat_timing: FAIL func)

bad.clock-tree:
	$(call expect_fail,$(call flat_session,clock_tree,func,slow_1p08V_125C),^clock_tree: FAIL core_clk)

bad.clock-lead:
	$(call expect_fail,$(call flat_session,clock_tree,func,slow_1p08V_125C),^clock_tree: FAIL .* 1 of 1 SRAMs lead)

bad.bank-slack:
	$(call expect_fail,$(call flat_session,bank_slack,func,slow_1p08V_125C),^bank_slack: FAIL func)

# One Metal1 rail segment and one single-cut Via1 carry more than their limits
bad.em-check:
	$(call expect_fail,python3 scripts/em_check.py --lef $(TECH_LEF) --def $(TCHECK_CASES)/timing_em/layout.def \
	    $(TCHECK_CASES)/timing_em/VDD.current.csv,^em_check: FAIL VDD. 2 of)

# The lane takes 0.7 % against its 0.5 % share
bad.ir-split:
	$(call expect_fail,python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) \
	    --level chip signoff/chip.limits.toml $(TCHECK_CASES)/timing_ir/chip.json \
	    --level lane signoff/lane.limits.toml $(TCHECK_CASES)/timing_ir/lane_over.json,^ir_split: FAIL [0-9])

# The chip's run holds no drop figure
bad.ir-split-missing:
	$(call expect_fail,python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) \
	    --level chip signoff/chip.limits.toml $(TCHECK_CASES)/timing_ir/chip_without_drop.json \
	    --level lane signoff/lane.limits.toml $(TCHECK_CASES)/timing_ir/lane.json,^ir_split: FAIL cannot judge)

# ----------------------------------------------------------------------------
# Placed layouts
# ----------------------------------------------------------------------------

# Netlist and DEF are copied together, and only from a finished placement
# run: these rules never start the layout flow. The placed DEF escapes the
# underscores of the lockup latches' names, which the SPEF reader refuses.
$(TCHECK_PLACED)/lane.spef: PLACED_LEFS =
$(TCHECK_PLACED)/lane.spef: PLACED_LIBS = $(LIB_SLOW)
$(TCHECK_PLACED)/chip.spef: PLACED_LEFS = $(TCHECK_MACRO_LEFS)
$(TCHECK_PLACED)/chip.spef: PLACED_LIBS = $(LIB_SLOW) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach sram,$(TCHECK_SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib) $(BUILD)/lane/swell_lane_slow.lib

$(TCHECK_PLACED)/%.spef: $(BUILD)/%/place.def $(BUILD)/%/place.v scripts/estimate_spef.tcl
	@mkdir -p $(TCHECK_PLACED)
	@if [ ! -e $(BUILD)/$*/place.done ] || [ $(BUILD)/$*/place.def -nt $(BUILD)/$*/place.done ]; then \
	    echo "placed: the $* placement is not finished"; exit 1; fi
	cp $(BUILD)/$*/place.v $(TCHECK_PLACED)/$*.v
	cp $(BUILD)/$*/place.def $(TCHECK_PLACED)/$*.def
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(PLACED_LEFS)" LIBS="$(PLACED_LIBS)" \
	    DEF=$(TCHECK_PLACED)/$*.def RC_FILE=$(RC_FILE) SPEF=$@ \
	    openroad -no_init -no_splash -threads $(TCHECK_THREADS) -exit scripts/estimate_spef.tcl \
	    > $(TCHECK_PLACED)/$*.log 2>&1 || { tail -n 20 $(TCHECK_PLACED)/$*.log; exit 1; }
	sed -i 's/\\_/_/g' $@
