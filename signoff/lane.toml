# ============================================================================
# lane.toml
# Lane sign-off configuration
# ============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/synth/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's recommended rule on wide TopMetal2 lines (TM2.bR), which the
# kit's rules as sign-off runs them leave out
[decks]
own = ["scripts/recommended.drc"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Budgets against the crossbar, allocator and refinement registers, derived in
# the lane's port constraints
[[timing.port]]
name      = "*"
input_ns  = [0.5, 5.0]
output_ns = [0.5, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched after placement, so the RTL leaves scan_in unread and scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no test-mode logic; the port keeps its pins equal to the chip's lane interface"

# A region's base is aligned to its size, at least 128 words for SF7
# (Swell-Demod specification, section 3), so its low seven bits are zero
[[allow]]
what   = "unread_input"
names  = ["cmd_base[0]", "cmd_base[1]", "cmd_base[2]", "cmd_base[3]", "cmd_base[4]",
          "cmd_base[5]", "cmd_base[6]"]
reason = "the region base is aligned to at least 128 words, and the lane asserts it"

# A write follows its read by 23 lane slots, which lands it in the bank that the
# write path owns (section 5.3); the lane only asserts that it does
[[allow]]
what   = "unread_input"
names  = ["slot_wr_bank[0]", "slot_wr_bank[1]", "slot_wr_bank[2]"]
reason = "the write bank follows from the read schedule; only an assertion reads it"
