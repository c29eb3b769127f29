# ============================================================================
# chip.toml
# Chip sign-off configuration
# ============================================================================

include  = "signoff/chip.limits.toml"
design   = "design.json"
# The decks and extraction of a 2.8 mm die outlast the default time-outs
patience = 3

[files]
synth = "build/chip/synth/synth.v"
def   = "build/chip/final.def"
gds   = "build/chip/final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The extra rules run on one core and would take over an hour at this size.
# The own deck is the kit's recommended rule on wide TopMetal2 lines
# (TM2.bR), which the kit's rules as sign-off runs them leave out: the core
# ring and straps are such lines
[decks]
extra_rules = false
own         = ["scripts/recommended.drc"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chip_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The pad ring: the kit's pad cells and fillers from the run-time copy of
# their view that the layout was made with, and the layout platform's bond
# pad, which is metal alone
[[macro]]
name  = "sg13g2_IOPadIn"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name  = "sg13g2_IOPadOut16mA"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name  = "sg13g2_IOPadVdd"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name  = "sg13g2_IOPadVss"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name  = "sg13g2_IOPadIOVdd"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name  = "sg13g2_IOPadIOVss"
lef   = "build/chip/views/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["flow/chip/pad_models.v"]

[[macro]]
name = "sg13g2_Corner"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef  = "build/chip/views/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name  = "bondpad_70x70"
lef   = "build/chip/views/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "build/chip/views/bondpad_70x70_slow.lib", typical = "build/chip/views/bondpad_70x70_typ.lib", fast = "build/chip/views/bondpad_70x70_fast.lib" }
model = ["flow/chip/bondpad_70x70.v"]

# The lane is hardened once by its own flow and placed four times
[[macro]]
name = "swell_lane"
lef  = "build/lane/swell_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/swell_lane_slow.lib", typical = "build/lane/swell_lane_typ.lib", fast = "build/lane/swell_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------------

# In shift the divider still runs and drives the res_clk pad alone, at a
# quarter of the 40 ns shift clock
[[timing.clock]]
name           = "res_clk*"
modes          = ["shift"]
period_ns      = 160.0
uncertainty_ns = [0.05, 0.3]

# Status levels that the host reads without a clock of its own, and the
# chains' ends that stand in their place in function: each settles within
# two core cycles of the edge that launched it
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "ovf"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "busy"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.0]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.0]

# The host synchronizes the credit, so it has half a sample period to settle
[[timing.port]]
name      = "smp_credit"
modes     = ["func"]
output_ns = [0.0, 12.5]

# The tester drives inputs within 10 ns of the shift clock's edge, holds them
# 2 ns, and strobes outputs 10 ns before the next edge
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.0, 10.0]
output_ns = [0.0, 10.0]

# Board drivers and loads of every pad
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_8"
load_ff   = 10000

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# The output pads' own capacitance limits lie below the 10 pF board load,
# which their delay tables still cover
[[timing.macro_pin]]
name   = ["u_pad_smp_credit.u_pad/pad", "u_pad_res_clk.u_pad/pad", "u_pad_res_data_*.u_pad/pad",
          "u_pad_scan_out_*.u_pad/pad", "u_pad_irq.u_pad/pad", "u_pad_ovf.u_pad/pad",
          "u_pad_busy.u_pad/pad"]
reason = "a board load of 10 pF lies above the pad's Liberty limit and within its delay tables"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.u_fifo.wr_gray*", "u_core.u_ingress.u_fifo.rd_gray*"]
reason = "dual-clock FIFO pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ingress.u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.u_events.grant_toggle*", "u_core.u_ingress.u_parser.drop_toggle*"]
reason = "credit grant and symbol drop toggles, one change per handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_reset_ctrl.request*", "u_core.u_reset_ctrl.u_request_sync.sync_out*"]
reason = "sample-domain reset request and its acknowledge, held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["pps"]
reason = "GPS pulse from outside, asynchronous to the core"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset, asserted asynchronously and released through a synchronizer in each domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The layout puts a lockup latch wherever a chain passes from one clock tree
# to another or into a lane (Swell-Demod specification, section 14)
[[allow]]
what   = "latch"
names  = ["*_lockup"]
reason = "scan lockup latches between clock trees, open while the clock before them is low"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so the RTL takes scan_in straight through the lanes to scan_out"
