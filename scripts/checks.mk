# ============================================================================
# checks.mk
# Scan shift, unknowns, status pins and starting utilization
# ============================================================================

include tools/checks.mk

CHECKS       ?= $(BUILD)/checks
CHECKS_CASES := tests/cases/checks
CHECKS_LANE  := $(BUILD)/lane
CHECKS_CHIP  := $(BUILD)/chip

# The scan and unknown checks take the netlists that the whole sign-off of
# each level judged, and the utilization check the flow's synthesis and
# floorplan. No target here depends on a flow stage or a sign-off run: each
# fails when its inputs are missing.
CHECKS_CHIP_RUN     ?= $(BUILD)/signoff/chip
CHECKS_LANE_RUN     ?= $(BUILD)/signoff/lane
CHECKS_CHIP_NETLIST := $(CHECKS_CHIP_RUN)/layout/final.v
CHECKS_LANE_NETLIST := $(CHECKS_LANE_RUN)/layout/final.v
CHECKS_RUN_INPUTS   = python3 scripts/run_inputs.py --check $@

.PHONY: check-scan-lane check-scan-chip check-xprop check-status-pins check-utilization check-own-tests
.PHONY: check-scan-lane-cases check-scan-chip-cases check-xprop-cases check-status-pins-cases
.PHONY: check-utilization-cases

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

CHECKS_CELLS   = $(KIT)/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS   = $(foreach size,1024x32 512x64 256x32,$(KIT_SRAM)/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
CHECKS_MODELS  = $(CHECKS_CELLS)/sg13g2_stdcell.v $(KIT_IO)/verilog/sg13g2_io.v $(CHECKS_SRAMS)
CHECKS_INNER   = $(CHECKS_CELLS)/sg13g2_udp.v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# expect_fault: $(1) case name, $(2) text that the report must hold, $(3)
# command. The case passes only if the command finds a fault (exit 1) and
# names it; a crash or a pass fails.
define expect_fault
	@mkdir -p $(CHECKS)/cases
	@status=0; $(3) > $(CHECKS)/cases/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(2)" $(CHECKS)/cases/$(1).log; then \
	    echo "check-own-tests: $(1) caught: $$(grep -m 1 "$(2)" $(CHECKS)/cases/$(1).log)"; \
	else \
	    tail -n 20 $(CHECKS)/cases/$(1).log; \
	    echo "check-own-tests: $(1) NOT caught (exit $$status)"; \
	    exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chains are traced in the netlist and shifted from reset with scan_en and
# test_mode high at the 40 ns shift period. The chip runs with each lane as
# the lane's own final netlist. Bond pads are metal alone and get empty
# models.
CHECKS_SCAN = python3 scripts/scan_shift.py --bench tb/scan_shift_tb.sv --period-ns 40 \
              $(addprefix --models ,$(CHECKS_MODELS)) $(addprefix --sim-only ,$(CHECKS_INNER)) \
              --stub bondpad_70x70 --simulator '$(CHECKS_SIM)'

CHECKS_SCAN_LANE = $(CHECKS_SCAN) --top swell_lane
CHECKS_SCAN_CHIP = $(CHECKS_SCAN) --top swell_demod --block $(CHECKS_LANE_NETLIST)

# Each check reports the time it took
checks_timed = start=$$SECONDS; status=0; $(1) || status=$$?; echo "$@: $$(( SECONDS - start )) s"; exit $$status

check-scan-lane: check-scan-lane-cases
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_LANE_RUN) $(CHECKS_LANE_NETLIST)
	@$(call checks_timed,$(CHECKS_SCAN_LANE) --netlist $(CHECKS_LANE_NETLIST) --out $(CHECKS)/scan_lane)

check-scan-chip: check-scan-chip-cases
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@$(call checks_timed,$(CHECKS_SCAN_CHIP) --netlist $(CHECKS_CHIP_NETLIST) --out $(CHECKS)/scan_chip)

check-scan-lane-cases:
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_LANE_RUN) $(CHECKS_LANE_NETLIST)
	@for mode in cut swap enable; do \
	    python3 $(CHECKS_CASES)/scan_damage.py $$mode $(CHECKS_LANE_NETLIST) \
	        $(CHECKS)/cases/lane_$$mode.v > /dev/null; \
	done
	$(call expect_fault,scan_lane_cut,chain cut,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_cut.v --out $(CHECKS)/cases/scan_lane_cut)
	$(call expect_fault,scan_lane_swap,on no chain,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_swap.v --out $(CHECKS)/cases/scan_lane_swap)
	$(call expect_fault,scan_lane_enable,bits wrong,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_enable.v --out $(CHECKS)/cases/scan_lane_enable)

check-scan-chip-cases:
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@python3 $(CHECKS_CASES)/scan_damage.py cut $(CHECKS_CHIP_NETLIST) $(CHECKS)/cases/chip_cut.v > /dev/null
	$(call expect_fault,scan_chip_cut,chain cut,$(CHECKS_SCAN_CHIP) \
	    --netlist $(CHECKS)/cases/chip_cut.v --out $(CHECKS)/cases/scan_chip_cut)

# ----------------------------------------------------------------------------
# Unknowns after reset
# ----------------------------------------------------------------------------

# The chip's final netlist, with its lanes', from reset in four states
CHECKS_XPROP = python3 scripts/xcheck.py --bench tb/xcheck_tb.sv --simulator '$(CHECKS_SIM)' \
               $(addprefix --models ,$(CHECKS_INNER) $(CHECKS_MODELS) flow/chip/bondpad_70x70.v)

check-xprop: check-xprop-cases
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@$(call checks_timed,$(CHECKS_XPROP) --out $(CHECKS)/xprop --design $(CHECKS_LANE_NETLIST) $(CHECKS_CHIP_NETLIST))

# The register behind irq loses its reset and holds its value
check-xprop-cases:
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@python3 $(CHECKS_CASES)/xprop_damage.py irq $(CHECKS_CHIP_NETLIST) $(CHECKS)/cases/chip_unreset.v > /dev/null
	$(call expect_fault,xprop_unreset,irq unknown,$(CHECKS_XPROP) \
	    --out $(CHECKS)/cases/xprop_unreset --design $(CHECKS_LANE_NETLIST) $(CHECKS)/cases/chip_unreset.v)

# ----------------------------------------------------------------------------
# Status pins
# ----------------------------------------------------------------------------

# The function mode gives these outputs two cycles, which is safe only while
# each pad follows one register or latch through buffers, inverters and delay
# cells. The trace follows a scan chain into a lane's own final netlist.
CHECKS_STATUS_PORTS = irq ovf busy $(foreach bit,0 1 2 3,'scan_out[$(bit)]')
CHECKS_STATUS_LIBS  = $(LIB_SLOW) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(foreach size,1024x32 512x64 256x32,$(KIT_SRAM)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
CHECKS_STATUS       = python3 scripts/status_pins.py --top swell_demod --block $(CHECKS_LANE_NETLIST) \
                      $(addprefix --lib ,$(CHECKS_STATUS_LIBS)) --model flow/chip/bondpad_70x70.v \
                      $(addprefix --port ,$(CHECKS_STATUS_PORTS))

check-status-pins: check-status-pins-cases
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@$(call checks_timed,$(CHECKS_STATUS) --netlist $(CHECKS_CHIP_NETLIST))

# The busy pad takes an AND gate of its own input and a register's output
check-status-pins-cases:
	@$(CHECKS_RUN_INPUTS) --run $(CHECKS_CHIP_RUN) --run $(CHECKS_LANE_RUN) $(CHECKS_CHIP_NETLIST) \
	    $(CHECKS_LANE_NETLIST)
	@python3 $(CHECKS_CASES)/status_damage.py $(CHECKS_CHIP_NETLIST) $(CHECKS)/cases/chip_status_gate.v > /dev/null
	$(call expect_fault,status_gate,busy FAIL at status_damage_and,$(CHECKS_STATUS) \
	    --netlist $(CHECKS)/cases/chip_status_gate.v)

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Standard cells of both synthesized netlists and the SRAMs against the core
# of the floorplan; pads stand outside the core
CHECKS_UTILIZATION = python3 scripts/utilization.py --top swell_demod --block swell_lane \
                     --netlist $(CHECKS_CHIP)/synth/synth.v --block-netlist $(CHECKS_LANE)/synth/synth.v \
                     --lib $(LIB_SLOW) \
                     $(foreach size,1024x32 512x64 256x32,--lib $(KIT_SRAM)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
                     --outside 'sg13g2_IOPad*' --macro 'RM_IHPSG13_*' --row-height 3.78 \
                     --target 53 --tolerance 1

CHECKS_UTILIZATION_INPUTS := $(CHECKS_CHIP)/synth/synth.v $(CHECKS_LANE)/synth/synth.v $(CHECKS_CHIP)/floorplan.def

check-utilization: check-utilization-cases
	@$(CHECKS_RUN_INPUTS) $(CHECKS_UTILIZATION_INPUTS)
	@$(call checks_timed,$(CHECKS_UTILIZATION) --def $(CHECKS_CHIP)/floorplan.def)

check-utilization-cases:
	@$(CHECKS_RUN_INPUTS) $(CHECKS_UTILIZATION_INPUTS)
	@python3 $(CHECKS_CASES)/enlarge_outline.py $(CHECKS_CHIP)/floorplan.def \
	    $(CHECKS)/cases/outline_large.def > /dev/null
	$(call expect_fault,utilization_large,FAIL,$(CHECKS_UTILIZATION) \
	    --def $(CHECKS)/cases/outline_large.def)

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The chip's GDS under a copy of the kit's antenna deck, derived at run time
# in the build folder, that counts only a diode on the net itself: the lanes'
# abstracts state no antenna areas, and the kit's deck takes a driver that a
# higher metal joins as protection. About half an hour; not part of
# 'make signoff'.
CHECKS_ANTENNA     = python3 scripts/antenna_strict.py
CHECKS_ANTENNA_GDS = $(CHECKS_CHIP)/final.gds

.PHONY: check-antenna-strict check-antenna-strict-cases

check-antenna-strict: check-antenna-strict-cases
	@$(CHECKS_RUN_INPUTS) $(CHECKS_ANTENNA_GDS)
	@$(call checks_timed,$(CHECKS_ANTENNA) check --gds $(CHECKS_ANTENNA_GDS) --top swell_demod \
	    --threads $(THREADS) --out $(CHECKS)/antenna_strict)

# An inverter input on a 200 um2 Metal1 plate, driven only through Metal2, which
# the kit's deck passes; the inverter comes from the kit's cell GDS
check-antenna-strict-cases: $(KIT_CELL_GDS)
	@$(CHECKS_ANTENNA) probe --gds $(KIT_CELL_GDS) --out $(CHECKS)/cases/antenna_probe.gds > /dev/null
	$(call expect_fault,antenna_plate,FAIL antenna_probe,$(CHECKS_ANTENNA) check \
	    --gds $(CHECKS)/cases/antenna_probe.gds --top antenna_probe --threads $(THREADS) \
	    --out $(CHECKS)/cases/antenna_plate)

# ----------------------------------------------------------------------------
# Recommended rule on wide TopMetal2 lines
# ----------------------------------------------------------------------------

# scripts/recommended.drc alone on the chip's GDS: the kit's rule TM2.bR,
# which sign-off also runs as an own deck. About a minute.
CHECKS_RECOMMENDED = python3 scripts/recommended_rules.py

.PHONY: check-recommended check-recommended-cases

check-recommended: check-recommended-cases
	@$(CHECKS_RUN_INPUTS) $(CHECKS_CHIP)/final.gds
	@$(call checks_timed,$(CHECKS_RECOMMENDED) check --gds $(CHECKS_CHIP)/final.gds --top swell_demod \
	    --out $(CHECKS)/recommended)

# 10 um lines 3 um apart over 100 um, beside three pairs that keep the rule:
# two markers, both centred between the bad pair, and no other
check-recommended-cases:
	@$(CHECKS_RECOMMENDED) probe --out $(CHECKS)/cases/recommended_probe.gds > /dev/null
	$(call expect_fault,tm2_wide_space,TM2.bR: 2 marker.s. at .50.00. 11.50.. .50.00. 11.50.$$,\
	    $(CHECKS_RECOMMENDED) check --gds $(CHECKS)/cases/recommended_probe.gds --top recommended_probe \
	    --out $(CHECKS)/cases/tm2_wide_space)

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

# Every bad case must be caught for its own fault
check-own-tests: check-scan-lane-cases check-scan-chip-cases check-xprop-cases check-status-pins-cases \
                 check-utilization-cases check-antenna-strict-cases check-recommended-cases
	@echo "check-own-tests: PASS: every bad case caught"
