# ============================================================================
# handoff.mk
# Messages that the router's hand-off sessions may pass
# ============================================================================

# Included by scripts/handoff.mk. The chip's sessions pass what its own
# stages pass (CHIP_PNR_ALLOW in flow.mk), since they read the same views.
HANDOFF_PNR_ALLOW_lane :=
HANDOFF_PNR_ALLOW_chip := $(CHIP_PNR_ALLOW)

# Messages that the chip's timing model may pass, each with its reason:
# LPN-0006  the model leaves out the multicycle paths to the status pins and
#           scan outputs, so a reader times those ports against one core
#           cycle, which is tighter than the two of the hand-off SDC
HANDOFF_PNR_ALLOW_chip_model := $(CHIP_PNR_ALLOW),LPN-0006

# Messages that the check of the chip's models may pass, each with its reason:
# STA-9716  res_clk, forwarded from the clock gate behind the divider, has no
#           arc in the model, whose writer carries no generated clock to a
#           port; the result bus is timed from the netlist, SPEF and SDC
HANDOFF_PNR_ALLOW_chip_views := $(CHIP_PNR_ALLOW),STA-9716:res_clk

# Messages that the chip's readback of SPEF and SDC may pass, each with its
# reason:
# STA-3793  in shift the tester holds rst_n released, which ties the lanes'
#           reset pins, and the lane's model then has no arc from them to use
HANDOFF_PNR_ALLOW_chip_timing := $(CHIP_PNR_ALLOW),STA-3793:rst_n
