# ============================================================================
# timing_checks.mk
# Flat timing, clocks, bank slack, EM and IR split
# ============================================================================

TCHECKS        ?= $(BUILD)/tchecks
TCHECK_THREADS := 1
TCHECK_CASES   := tests/cases/checks
TCHECK_STA     := sta -no_init -no_splash -threads $(TCHECK_THREADS) -exit
TCHECK_OUT     := $(TCHECKS)

.PHONY: timing-checks flat-timing integration-figures clock-tree bank-slack shift-clocks em-check ir-split timing-checks-bad

timing-checks: flat-timing clock-tree bank-slack shift-clocks em-check ir-split

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

TREE_CLOCK        := core_clk
TREE_INSERTION_NS := 3.5
TREE_SKEW_NS      := 0.6
SHIFT_CLOCK       := core_clk
BANK_INSTANCES    := u_core.u_bank*.u_mem
BANK_COUNT        := 8
IR_TOTAL_PCT      := 3.0

# SRAM clock lag behind every flop that launches into the SRAM or takes its
# output, in ns: PATTERN,LEAST,MOST entries separated by ';', matched against
# the SRAM clock pin, the first match binding; '-' leaves a side open. Every
# SRAM's window is -0.5 to 0.5 ns (specification section 14.1).
SRAM_LAG_WINDOWS  := *,-0.5,0.5

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

TCHECK_TOP     := swell_demod
TCHECK_BLOCK   := swell_lane
TCHECK_MODES   := func shift
TCHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TCHECK_SRAMS   := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist

# The cells and pads as the layout and sign-off read them. The kit's SRAMs
# have no fast view at -40 C, so their -55 C view stands in. Bond pads are
# metal alone and link as empty boxes.
TCHECK_LIBS_slow_1p08V_125C := $(LIB_SLOW) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach sram,$(TCHECK_SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
TCHECK_LIBS_fast_1p32V_m40C := $(LIB_FAST) $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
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
# of each corner (% stands for the corner) and the drop analysis. These checks
# only read them: none of their targets depends on a flow stage.
TCHECK_CHIP_RUN     ?= $(BUILD)/signoff/chip
TCHECK_LANE_RUN     ?= $(BUILD)/signoff/lane
TCHECK_CHIP_NETLIST ?= $(TCHECK_CHIP_RUN)/layout/final.v
TCHECK_LANE_NETLIST ?= $(TCHECK_LANE_RUN)/layout/final.v
TCHECK_CHIP_SPEF    ?= $(TCHECK_CHIP_RUN)/parasitics/%.spef
TCHECK_LANE_SPEF    ?= $(TCHECK_LANE_RUN)/parasitics/%.spef
TCHECK_SUPPLIES     := VDD VSS

TCHECK_RUN_FILES = $(TCHECK_CHIP_NETLIST) $(TCHECK_LANE_NETLIST) \
    $(foreach corner,$(TCHECK_CORNERS),$(subst %,$(corner),$(TCHECK_CHIP_SPEF) $(TCHECK_LANE_SPEF)))

# Stops the recipe unless both levels' whole sign-off runs are complete and
# hold the files named
RUN_INPUTS = python3 scripts/run_inputs.py --check $@
tcheck_inputs = $(RUN_INPUTS) --run $(TCHECK_CHIP_RUN) --run $(TCHECK_LANE_RUN) $(1)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session of a script on the flat chip: script, mode, corner
flat_session = env CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(TCHECK_LIBS_$(3))" CHECK_SDC="$(TCHECK_SDC_$(2))" \
    CHECK_TOP=$(TCHECK_TOP) CHECK_BLOCK=$(TCHECK_BLOCK) CHIP_NETLIST=$(TCHECK_CHIP_NETLIST) LANE_NETLIST=$(TCHECK_LANE_NETLIST) \
    CHIP_SPEF=$(subst %,$(3),$(TCHECK_CHIP_SPEF)) LANE_SPEF=$(subst %,$(3),$(TCHECK_LANE_SPEF)) \
    TREE_CLOCK=$(TREE_CLOCK) TREE_INSERTION_NS=$(TREE_INSERTION_NS) TREE_SKEW_NS=$(TREE_SKEW_NS) \
    SRAM_LAG_WINDOWS='$(SRAM_LAG_WINDOWS)' SHIFT_CLOCK=$(SHIFT_CLOCK) \
    BANK_INSTANCES='$(BANK_INSTANCES)' BANK_CSV=$(TCHECK_OUT)/bank_slack.$(3).csv \
    $(TCHECK_STA) scripts/$(1).tcl

# Runs the sessions of every mode and corner side by side, one thread each,
# then shows their figures. The shell variable status ends at 1 if a session
# failed or printed no verdict.
session_log = $(TCHECK_OUT)/$(1).$(2).$(3).log
run_sessions = status=0; pids=; mkdir -p $(TCHECK_OUT); \
    $(foreach mode,$(2),$(foreach corner,$(3),\
    $(call flat_session,$(1),$(mode),$(corner)) > $(call session_log,$(1),$(mode),$(corner)) 2>&1 & pids="$$pids $$!";)) \
    for pid in $$pids; do wait $$pid || status=1; done; \
    $(foreach mode,$(2),$(foreach corner,$(3),\
    grep -E '^(  |$(1):|Error)' $(call session_log,$(1),$(mode),$(corner)) || true; \
    grep -q -E '^$(1): ' $(call session_log,$(1),$(mode),$(corner)) || \
        { echo "$(1): FAIL cannot judge: $(mode) $(corner) gave no verdict, see $(call session_log,$(1),$(mode),$(corner))"; status=1; };))

comma := ,

# A check must reach its own FAIL verdict on its bad case. Passing it, or
# stopping without a verdict, fails the target.
define expect_fail
	@mkdir -p $(TCHECKS)/bad
	@if { $(1); } > $(TCHECKS)/bad/$@.log 2>&1; then echo "$@: the check passed its bad case"; exit 1; fi
	@grep -E -q '$(2)' $(TCHECKS)/bad/$@.log || { tail -n 20 $(TCHECKS)/bad/$@.log; \
	    echo "$@: the check stopped without its verdict"; exit 1; }
	@echo "$@: failed as it must"
endef

# Each check reports the time it took
timed = start=$$SECONDS; status=0; $(1) || status=$$?; echo "$@: $$(( SECONDS - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Flat timing, clock tree and bank slack
# ----------------------------------------------------------------------------

flat-timing: bad.flat-timing
	@$(call tcheck_inputs,$(TCHECK_RUN_FILES))
	@start=$$SECONDS; $(call run_sessions,flat_timing,$(TCHECK_MODES),$(TCHECK_CORNERS)) \
	    echo "$@: $$(( SECONDS - start )) s"; exit $$status

# The figures of the integration notes that no check gives: the other
# clocks' insertion and skew, the spread of the clock at the status
# registers, and the bus ports' worst slack. A report with no limit of its
# own.
FIGURE_REGISTERS := u_core.u_status.irq* u_core.u_status.ovf* u_core.u_status.busy*

integration-figures:
	@$(call tcheck_inputs,$(TCHECK_RUN_FILES))
	@mkdir -p $(TCHECK_OUT); status=0; $(foreach corner,$(TCHECK_CORNERS), \
	    FIGURE_CLOCKS="smp_clk res_clk_div" FIGURE_REGISTERS="$(FIGURE_REGISTERS)" \
	        $(call flat_session,integration_figures,func,$(corner)) \
	        > $(TCHECK_OUT)/integration_figures.$(corner).log 2>&1 || status=1; \
	    grep -E '^(integration_figures:|Error)' $(TCHECK_OUT)/integration_figures.$(corner).log;) exit $$status

clock-tree: bad.clock-tree bad.clock-lead bad.clock-lag
	@$(call tcheck_inputs,$(TCHECK_RUN_FILES))
	@start=$$SECONDS; $(call run_sessions,clock_tree,func,$(TCHECK_CORNERS)) \
	    echo "$@: $$(( SECONDS - start )) s"; exit $$status

# The slack table is written even when a bank misses. Setup counts at the
# slow corner, hold at both. BANK_RST=doc/FILE puts the RST table where a
# document can include it.
BANK_RST   ?= $(TCHECKS)/bank_slack.rst
BANK_TABLE = python3 scripts/bank_table.py --banks $(1) --slow $(2)/bank_slack.slow_1p08V_125C.csv \
    --fast $(2)/bank_slack.fast_1p32V_m40C.csv --run "$(3)" --csv $(2)/bank_slack.csv --rst $(4)

TCHECK_RUN_NAME = the sign-off run in $(TCHECK_CHIP_RUN) \
    ($(shell python3 scripts/run_inputs.py --describe $(TCHECK_CHIP_RUN) 2>/dev/null || echo "no report"))

bank-slack: bad.bank-slack
	@$(call tcheck_inputs,$(TCHECK_RUN_FILES))
	@rm -f $(TCHECKS)/bank_slack* $(BANK_RST)
	@start=$$SECONDS; $(call run_sessions,bank_slack,func,$(TCHECK_CORNERS)) \
	    $(call BANK_TABLE,$(BANK_COUNT),$(TCHECKS),$(TCHECK_RUN_NAME),$(BANK_RST)) || status=1; \
	    echo "bank slack table: $(TCHECKS)/bank_slack.csv and $(BANK_RST)"; \
	    echo "$@: $$(( SECONDS - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Shift-mode clocks
# ----------------------------------------------------------------------------

# Only the clocks are read, so the session links no parasitics
shift-clocks: TCHECK_CHIP_SPEF =
shift-clocks: bad.shift-clocks
	@$(call tcheck_inputs,$(TCHECK_CHIP_NETLIST) $(TCHECK_LANE_NETLIST))
	@start=$$SECONDS; $(call run_sessions,shift_clocks,shift,slow_1p08V_125C) \
	    echo "$@: $$(( SECONDS - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Current density and drop
# ----------------------------------------------------------------------------

em-check: em-check.lane em-check.chip

.PHONY: em-check.lane em-check.chip
em-check.lane: EM_RUN  = $(TCHECK_LANE_RUN)
em-check.lane: EM_LEFS = $(TECH_LEF) $(CELL_LEF)
em-check.chip: EM_RUN  = $(TCHECK_CHIP_RUN)
em-check.chip: EM_LEFS = $(TECH_LEF) $(CELL_LEF) $(TCHECK_MACRO_LEFS)

# Every supply net of the drop analysis, on the layout it was run on
em-check.lane em-check.chip: bad.em-check
	@$(RUN_INPUTS) --run $(EM_RUN) $(EM_RUN)/layout/final.def $(EM_LEFS) \
	    $(foreach net,$(TCHECK_SUPPLIES),$(EM_RUN)/ir/$(net).current.csv)
	@$(call timed,python3 scripts/em_check.py $(addprefix --lef ,$(EM_LEFS)) --def $(EM_RUN)/layout/final.def \
	    $(foreach net,$(TCHECK_SUPPLIES),$(EM_RUN)/ir/$(net).current.csv))

ir-split: bad.ir-split bad.ir-split-missing
	@$(call tcheck_inputs,)
	@$(call timed,python3 scripts/ir_split.py --total $(IR_TOTAL_PCT) \
	    --level chip signoff/chip.limits.toml $(TCHECK_CHIP_RUN)/report.json \
	    --level lane signoff/lane.limits.toml $(TCHECK_LANE_RUN)/report.json)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# A small chip with two lane copies and one bank: a 0.5 ns clock, a lane and
# the bank's request register behind three delay cells, and the bank's clock
# straight from the port
TCHECK_SMALL := $(TCHECK_CASES)/timing_small
TCHECK_BAD   := bad.flat-timing bad.clock-tree bad.clock-lead bad.clock-lag bad.bank-slack bad.shift-clocks

$(TCHECK_BAD): TCHECK_TOP          = chip_case
$(TCHECK_BAD): TCHECK_BLOCK        = lane_case
$(TCHECK_BAD): TCHECK_SDC_func     = $(TCHECK_SMALL)/func.sdc
$(TCHECK_BAD): TCHECK_CHIP_NETLIST = $(TCHECK_SMALL)/chip.v
$(TCHECK_BAD): TCHECK_LANE_NETLIST = $(TCHECK_SMALL)/lane.v
$(TCHECK_BAD): TCHECK_CHIP_SPEF    = $(TCHECK_SMALL)/chip.spef
$(TCHECK_BAD): TCHECK_LANE_SPEF    = $(TCHECK_SMALL)/lane.spef
$(TCHECK_BAD): TCHECK_OUT          = $(TCHECKS)/bad

# With limits that no tree could miss, only the SRAM clock's lead remains
bad.clock-lead bad.clock-lag: TREE_INSERTION_NS = 100
bad.clock-lead bad.clock-lag: TREE_SKEW_NS      = 100

# A window that lets the SRAM clock lead by far but not lag, so that only the
# window read from the table decides
bad.clock-lag: SRAM_LAG_WINDOWS = *u_bank0*,-100,-50;*,0,-

# A small chip whose second lane runs on the sample clock and one of whose
# result flops takes the divided clock straight from the divider in shift
TCHECK_SHIFT := $(TCHECK_CASES)/shift_small

bad.shift-clocks: TCHECK_SDC_shift    = $(TCHECK_SHIFT)/shift.sdc
bad.shift-clocks: TCHECK_CHIP_NETLIST = $(TCHECK_SHIFT)/chip.v
bad.shift-clocks: TCHECK_LANE_NETLIST = $(TCHECK_SHIFT)/lane.v
bad.shift-clocks: TCHECK_CHIP_SPEF    =

.PHONY: $(TCHECK_BAD) bad.em-check bad.ir-split bad.ir-split-missing
timing-checks-bad: $(TCHECK_BAD) bad.em-check bad.ir-split bad.ir-split-missing

bad.flat-timing:
	$(call expect_fail,$(call flat_session,flat_timing,func,slow_1p08V_125C),^flat_timing: FAIL func)

bad.clock-tree:
	$(call expect_fail,$(call flat_session,clock_tree,func,slow_1p08V_125C),^clock_tree: FAIL core_clk)

bad.clock-lead:
	$(call expect_fail,$(call flat_session,clock_tree,func,slow_1p08V_125C),^clock_tree: FAIL .* 1 of 1 SRAMs outside their lag window .least lag -)

bad.clock-lag:
	$(call expect_fail,$(call flat_session,clock_tree,func,slow_1p08V_125C),^clock_tree: FAIL .* 1 of 1 SRAMs outside)

bad.bank-slack:
	@mkdir -p $(TCHECKS)/bad
	$(call expect_fail,$(call flat_session,bank_slack,func,slow_1p08V_125C) && \
	    $(call flat_session,bank_slack,func,fast_1p32V_m40C) && \
	    $(call BANK_TABLE,1,$(TCHECKS)/bad,the bad case $(TCHECK_SMALL),$(TCHECKS)/bad/bank_slack.rst),^bank_slack: FAIL func)

bad.shift-clocks:
	$(call expect_fail,$(call flat_session,shift_clocks,shift,slow_1p08V_125C),^shift_clocks: FAIL shift$(comma) 3 of 8 .* 0 flops without scan)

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
