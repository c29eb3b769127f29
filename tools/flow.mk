# ============================================================================
# flow.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

# Included by the root Makefile. Every recipe reads its settings from make
# variables, set per target; the names are listed above each recipe.

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Pads would serve as buffers, scan flops as muxes and clock gates as enables,
# so synthesis may place none of them; scan flops come in at the floorplan
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_*lgcp* sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_ebufn* \
                  sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# The stamp of a synthesis stage covers these words and files
SYNTH_STAMP  = $(TOOL_VERSIONS) $(THREADS) $(SYNTH_DONT_USE)
SYNTH_INPUTS = tools/synth.tcl

# synth_run: SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_LIBS,
# SYNTH_LEFS, SYNTH_OUT (netlist SYNTH_OUT/synth.v, reports beside it)
define synth_run
	@mkdir -p $(SYNTH_OUT)
	@echo "synthesis: $(SYNTH_TOP) -> $(SYNTH_OUT)/synth.v"
	@env SYNTH_TOP="$(SYNTH_TOP)" SYNTH_FILES="$(SYNTH_FILES)" \
	    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC="$(SYNTH_SDC)" \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT="$(SYNTH_OUT)" THREADS=$(THREADS) \
	    $(SYNTH) --run-record $(SYNTH_OUT)/run.json tools/synth.tcl \
	    > $(SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(SYNTH_OUT)/synth.log | sed 's/^Note: \[FLOW-040\] /synthesis: /'
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Stages stop at whatever would be dropped or guessed, such as a constraint
# that names nothing
PNR_FLAGS := -exit -no_splash -threads $(THREADS) --no-guess

PNR_STAMP  = $(TOOL_VERSIONS) $(THREADS) $(PNR_FLAGS)
PNR_INPUTS = tools/pnr_hooks.tcl

# pnr_run: PNR_LEVEL, PNR_STAGE (runs flow/PNR_LEVEL/PNR_STAGE.tcl, or
# PNR_SCRIPT.tcl where several stages share a script; the script sees the
# stage as FLOW_STAGE), PNR_DIR, PNR_NETLIST, PNR_LIBS, PNR_MACRO_LEFS, and
# PNR_ALLOW (message codes that may pass the stop on guesses, comma-separated,
# each with its reason)
define pnr_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: $(PNR_LEVEL) $(PNR_STAGE)"
	@env FLOW_LEVEL=$(PNR_LEVEL) FLOW_STAGE=$(PNR_STAGE) BUILD_DIR=$(PNR_DIR) NETLIST="$(PNR_NETLIST)" \
	    THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    LIBS="$(PNR_LIBS)" MACRO_LEFS="$(PNR_MACRO_LEFS)" RC_FILE=$(RC_FILE) \
	    FLOW_HOOKS=tools/pnr_hooks.tcl \
	    $(PNR) $(PNR_FLAGS) $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) \
	    --run-record $(PNR_DIR)/logs/$(PNR_STAGE).run.json \
	    -log $(PNR_DIR)/logs/$(PNR_STAGE).log flow/$(PNR_LEVEL)/$(or $(PNR_SCRIPT),$(PNR_STAGE)).tcl \
	    > /dev/null 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/logs/$(PNR_STAGE).log; exit 1; }
	@grep -h "^$(PNR_STAGE):" $(PNR_DIR)/logs/$(PNR_STAGE).log || true
endef

# Messages that the chip's stages may pass, each with its reason:
# STA-3792  the lane's timing view gives every bus bit checks of its own and
#           cannot say which bits switch together inside the lane; sign-off
#           times the lane by the same view, bit by bit
# CTS-9354  the clock ports' nets run from the bond pad into the pad cell
#           alone; each tree starts at the pad's core side
# STA-9764  check_setup's unconstrained ends; the chip's stages hold them to
#           a list of their own, of ends that sign-off takes as constrained
# DRT-9890  the technology LEF's density, current density and preferred
#           enclosure rules, which no routing step holds; the decks judge
#           density and enclosure, and current density stays unchecked here
# ANT-9312  the kit's pad views state no gate area for the output pads'
#           core-side inputs, which the antenna check then counts as no
#           gates; the kit's antenna deck judges them in the GDS
# STA-1556  function and shift mode each have a slow and a fast scene; the
#           stages name the scene wherever they judge one
# STA-3793  shift mode ties the lanes' reset and scan enable pins, which the
#           lane's timing view cannot follow inside; the lane's own sign-off
#           times its shift mode
CHIP_PNR_ALLOW := STA-3792,CTS-9354,STA-9764,DRT-9890,ANT-9312,STA-1556,STA-3793

# Messages that the chip's repair on the routed layout may pass beside those:
# RCX-0570  the port nets run from pad to bond pad as special wires, which
#           the extractor takes for open; their few microns of metal outside
#           the pad cells add nothing that repair could change, and sign-off
#           extracts them itself
# RCX-0572  a short that the detailed route left at one of its last markers;
#           the stage extracts the nets as they stand, routes again every net
#           that it touches, and the finish stage and sign-off judge the
#           markers
# STA-3366  those port nets, left out of the extracted parasitics on purpose,
#           and the nets that the repair adds, which the timer estimates
CHIP_ECO_ALLOW := RCX-0570,RCX-0572,STA-3366

# Messages that the core clock balance may pass beside those:
# STA-3192  a tree cell moved onto another routed clock net, whose extracted
#           parasitics lack its pin until the round's route and extraction;
#           the timer estimates that net in between
CHIP_SKEW_ALLOW := $(CHIP_ECO_ALLOW),STA-3192

# Messages that the lane's stages behind the clock tree may pass, each with
# its reason:
# STA-1556  the run record's timing checks name no corner and read the slow
#           one alone; the stages judge setup and hold at both corners
# DRT-9890  the technology LEF's density, current density and preferred
#           enclosure rules, which no routing step holds; the sign-off decks
#           judge enclosures, density is left to the chip's fill, and the
#           project's own check holds current density
LANE_PNR_ALLOW := STA-1556,DRT-9890

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# sim_run: SIM_TOP, SIM_FILES, SIM_ARGS, SIM_LOG (four states, fixed seed)
define sim_run
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim --threads $(THREADS) --seed 1 --top $(SIM_TOP) $(SIM_ARGS) $(SIM_FILES) \
	    > $(SIM_LOG) 2>&1 || { tail -n 40 $(SIM_LOG); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The layout netlist is proved against the RTL in two steps that chain: the
# RTL against the synthesis netlist, guided by the synthesis stages, then the
# synthesis netlist against the layout netlist, whose repairs rebuild logic
# that those stages do not describe. The checker refuses paths through links
# and inputs in its working folder, so each step runs in the real folder with
# its inputs one folder below.
EQUIV_BUDGET_S := 1800

# equiv_step: $(1) step folder under EQUIV_DIR, $(2) job template
define equiv_step
	@sed -e 's|@TOP@|$(EQUIV_TOP)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|; s|,]|]|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|; s|,]|]|" \
	    -e "s|@CONSTANTS@|$(foreach constant,$(EQUIV_CONSTANTS),$(subst :,: ,$(constant)),)|; s|,}|}|" \
	    -e 's|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    $(2) > $(EQUIV_DIR)/$(1)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR)/$(1))" && $(EQUIV) --config job.yaml > equiv.out 2>&1 \
	    || { tail -n 20 equiv.out; exit 1; }
	@echo "equivalence, $(1): $$(grep -o 'Verdict: [A-Z-]*' $(EQUIV_DIR)/$(1)/equiv.out | tail -n 1)"
endef

# equiv_run: EQUIV_TOP, EQUIV_FILES (RTL), EQUIV_BLACKBOXES, EQUIV_LIBS,
# EQUIV_SYNTH and EQUIV_STAGES (synthesis netlist and stages), EQUIV_NETLIST
# (layout netlist), EQUIV_CLOCKS, EQUIV_CONSTANTS (port:value),
# EQUIV_REMOVE_PORTS, EQUIV_DIR
define equiv_run
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL of $(EQUIV_TOP)"
	@$(SYNTH) ref --top $(EQUIV_TOP) --threads $(THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	    --findings $(EQUIV_DIR)/rtl/in/ref.findings -o $(EQUIV_DIR)/rtl/in/ref.v $(EQUIV_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 flow/scripts/drop_ports.py $(EQUIV_SYNTH) $(EQUIV_REMOVE_PORTS) > $(EQUIV_DIR)/rtl/in/net.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/rtl/in/stages
	$(call equiv_step,rtl,tools/equiv_rtl.yaml)
	@cp $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_DIR)/layout/in/golden.v
	@python3 flow/scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_REMOVE_PORTS) > $(EQUIV_DIR)/layout/in/net.v
	$(call equiv_step,layout,tools/equiv_layout.yaml)
endef
