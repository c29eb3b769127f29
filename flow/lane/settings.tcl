# ============================================================================
# settings.tcl
# Lane layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top              swell_lane
set flow_sdc         {constraints/lane_func.sdc}
set flow_free_ports  {scan_en test_mode}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells over the core with every register counted as a scan flop. The clock
# tree, hold buffers and repair add 10 to 15 points, which leaves the placed
# core near 70% full.
set utilization      60

# The chip's band between the bank rows holds two lanes above each other with
# 10 um around each, which leaves a lane at most 360 um tall: the core keeps
# 93 rows (359.10 um of die) and the width follows from the area
set core_rows        93
set site             CoreSite
set core_margin_x    4.80
set core_margin_y    3.78
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    {Metal2 Metal5}

set pin_layer_east   Metal3
set pin_layer_south  Metal4
set pins_east        {cmd_* slot_* rd_* wr_* pk_* done_*}
set pins_south       {core_clk rst_n test_mode scan_en scan_in scan_out}
set pin_corner_gap   10.0

set scan_flop        sg13g2_sdfrbp_1
set scan_enable      scan_en
set scan_in          scan_in
set scan_out         scan_out
set scan_buffer      sg13g2_buf_2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps 20 um apart for each net keep every Metal1 rail within 10 um of one;
# at 40 um the placement estimate read 1.6% of drop against the lane's 0.5%
# share, and at 20 um the lane reads 0.19% (runs 1 and 5)
set rail_width       0.44
set strap_layer      TopMetal1
set strap_width      2.20
set strap_pitch      20.00
set strap_offset      5.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.65
set layer_adjustment 0.30

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. The skew bound stops the builder from spending skew on
# data paths, which would lengthen the insertion delay that the chip pays.
set cts_cluster_size 8
set cts_max_skew     0.10

# Clock wires are estimated on Metal5 across and Metal4 upward, where the
# router lays 80% of the tree
set clock_layers     {Metal5 Metal4}
set hold_margin      0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5 and the supply on TopMetal1. Crowding
# Metal2 slows detailed routing most, so global routing leaves it the fewest
# tracks.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell     sg13g2_antennanp
set antenna_margin   10
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
