# ============================================================================
# checks.mk
# Scan shift, unknowns after reset and starting utilization
# ============================================================================

include tools/checks.mk

CHECKS       := $(BUILD)/checks
CHECKS_CASES := tests/cases/checks
CHECKS_LANE  := $(BUILD)/lane
CHECKS_CHIP  := $(BUILD)/chip

.PHONY: check-scan-lane check-scan-chip check-xprop check-utilization check-own-tests
.PHONY: check-scan-lane-cases check-scan-chip-cases check-xprop-cases check-utilization-cases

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
# its own placed netlist. Bond pads are metal alone and get empty models.
CHECKS_SCAN = python3 scripts/scan_shift.py --bench tb/scan_shift_tb.sv --period-ns 40 \
              $(addprefix --models ,$(CHECKS_MODELS)) $(addprefix --sim-only ,$(CHECKS_INNER)) \
              --stub bondpad_70x70 --simulator '$(CHECKS_SIM)'

CHECKS_SCAN_LANE = $(CHECKS_SCAN) --top swell_lane
CHECKS_SCAN_CHIP = $(CHECKS_SCAN) --top swell_demod --block $(CHECKS_LANE)/place.v

check-scan-lane: $(CHECKS_LANE)/place.done check-scan-lane-cases
	@$(CHECKS_SCAN_LANE) --netlist $(CHECKS_LANE)/place.v --out $(CHECKS)/scan_lane

check-scan-chip: $(CHECKS_CHIP)/place.done $(CHECKS_LANE)/place.done check-scan-chip-cases
	@$(CHECKS_SCAN_CHIP) --netlist $(CHECKS_CHIP)/place.v --out $(CHECKS)/scan_chip

check-scan-lane-cases: $(CHECKS_LANE)/place.done
	@for mode in cut swap enable; do \
	    python3 $(CHECKS_CASES)/scan_damage.py $$mode $(CHECKS_LANE)/place.v \
	        $(CHECKS)/cases/lane_$$mode.v > /dev/null; \
	done
	$(call expect_fault,scan_lane_cut,chain cut,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_cut.v --out $(CHECKS)/cases/scan_lane_cut)
	$(call expect_fault,scan_lane_swap,on no chain,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_swap.v --out $(CHECKS)/cases/scan_lane_swap)
	$(call expect_fault,scan_lane_enable,bits wrong,$(CHECKS_SCAN_LANE) \
	    --netlist $(CHECKS)/cases/lane_enable.v --out $(CHECKS)/cases/scan_lane_enable)

check-scan-chip-cases: $(CHECKS_CHIP)/place.done $(CHECKS_LANE)/place.done
	@python3 $(CHECKS_CASES)/scan_damage.py cut $(CHECKS_CHIP)/place.v $(CHECKS)/cases/chip_cut.v > /dev/null
	$(call expect_fault,scan_chip_cut,chain cut,$(CHECKS_SCAN_CHIP) \
	    --netlist $(CHECKS)/cases/chip_cut.v --out $(CHECKS)/cases/scan_chip_cut)

# ----------------------------------------------------------------------------
# Unknowns after reset
# ----------------------------------------------------------------------------

CHECKS_XPROP = python3 scripts/xcheck.py --bench tb/xcheck_tb.sv --simulator '$(CHECKS_SIM)' \
               $(addprefix --models ,$(CHECKS_INNER) $(CHECKS_MODELS))

check-xprop: check-xprop-cases
	@$(CHECKS_XPROP) --out $(CHECKS)/xprop --rtl $(shell python3 flow/scripts/design_files.py design.json files)

check-xprop-cases:
	$(call expect_fault,xprop_unreset,irq unknown,$(CHECKS_XPROP) \
	    --out $(CHECKS)/cases/xprop_unreset --rtl $(CHECKS_CASES)/xprop_unreset.sv)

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

check-utilization: $(CHECKS_CHIP)/synth.done $(CHECKS_LANE)/synth.done $(CHECKS_CHIP)/floorplan.done \
    check-utilization-cases
	@$(CHECKS_UTILIZATION) --def $(CHECKS_CHIP)/floorplan.def

check-utilization-cases: $(CHECKS_CHIP)/synth.done $(CHECKS_LANE)/synth.done $(CHECKS_CHIP)/floorplan.done
	@python3 $(CHECKS_CASES)/enlarge_outline.py $(CHECKS_CHIP)/floorplan.def \
	    $(CHECKS)/cases/outline_large.def > /dev/null
	$(call expect_fault,utilization_large,FAIL,$(CHECKS_UTILIZATION) \
	    --def $(CHECKS)/cases/outline_large.def)

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

# Every bad case must be caught for its own fault
check-own-tests: check-scan-lane-cases check-scan-chip-cases check-xprop-cases check-utilization-cases
	@echo "check-own-tests: PASS: every bad case caught"
