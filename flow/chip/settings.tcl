# ============================================================================
# settings.tcl
# Chip layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top              swell_demod
set flow_mode        func
set flow_sdc         {constraints/chip_func.sdc constraints/chip_layout.sdc}
# Behind the tree, hold is also repaired in shift mode, where the clock muxes
# put the sample and result registers on core_clk
set shift_sdc        {constraints/chip_shift.sdc}
# Both test pins stay held as in function mode: shift mode is timed in
# scenes of its own behind the tree. Left free, scan_en was timed as a data
# input against core_clk, and its tree got 2 ns of hold buffers that no
# sign-off mode asks for.
set flow_free_ports  {}
# Ends that the layout's timer finds unconstrained and sign-off does not:
# the forwarded clock's port, the pps synchronizer's first stage, which
# set_max_delay alone bounds, and the result clock gate's test enable, held
# in every sign-off mode and free here
set open_ends        {res_clk u_core.u_egress.u_res_clk_gate.u_cell/SCE
                      u_core.u_timebase.u_pps_sync.stage1$_DFF_PN0_/D}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from scripts/floorplan_chip.py outline at 53% utilization, fixed
# at RTL freeze
set die_size         2787.0
set core_width       2026.08
set core_height      2026.08

set site             CoreSite
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    {Metal2 Metal5}
set macro_halo       2.0
set row_halo         6.0
set sample_clock     smp_clk
set fence_density    0.6

# Pad ring: the seal-ring keep-out and the bond pads lie outside the I/O cells
set io_offset        140.0
set io_length        180.0
set io_width         80.0
set bond_pad         bondpad_70x70
set bond_offset      {5.0 -70.0}
set port_layer       Metal5
set io_corner        sg13g2_Corner
set io_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                      sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads of each side in order from its first corner: west and east run south
# to north, north and south run west to east. A port name stands for its pad,
# NAME[A:B] for a run of bits, and vdd, vss, iovdd, iovss for the next supply
# pad of that kind on the side (u_pad_vdd_w0 and so on)
set pads(west)  {core_clk vdd vss smp_data[0:5] smp_clk smp_data[6:11] smp_credit iovdd iovss}
set pads(north) {vdd vss res_ready res_data[7:4] iovdd iovss res_clk res_data[3:0] vdd vss}
set pads(south) {vdd vss rst_n test_mode scan_en scan_in[0:3] iovdd iovss scan_out[0:3] vdd vss}
set pads(east)  {vdd vss pps vdd vss irq ovf busy iovdd iovss vdd vss}

set scan_flop        sg13g2_sdfrbp_1
set scan_enable      scan_en
set scan_buffer      sg13g2_buf_2
set scan_lockup      sg13g2_dllrq_1
# Clock trees in the order that a chain visits them on falling edges, and in
# reverse on rising edges, so that the sample tree seldom meets the divided
# one, whose clocks share no period
set scan_trees       {*res_clk_mux* u_pad_core_clk* *smp_clk_mux*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.44
set ring_width       10.0
set ring_spacing     3.0
set ring_offset      6.0
set strap_width      6.0
set strap_pitch      75.6
set strap_offset     20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# I/O supply rings on the pads' TopMetal1 rail bands, from their outer edge;
# the edges meet the pads' own, since a step between them is a notch
set io_ring_layer    TopMetal1
set io_vdd_band      {66.0 91.5}
set io_vss_band      {34.5 60.0}
set io_ring_overlap  2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set layer_adjustment 0.30

# Each lane output drives a buffer at its pin, so that the lane's 300 fF pin
# limit never meets a long net; repair then works on a cell's output
set lane_output_buffer sg13g2_buf_4

# The reset controller's outputs and these ports, where they reach more
# loads than tree_net_loads, get a planned buffer tree before repair: leaves
# of at most the library's fanout limit grouped by position, each level
# above grouped the same way, each buffer at its group's centre
set tree_ports       {scan_en test_mode}
set tree_net_loads   200
set tree_leaf_loads  8
set tree_buffer      sg13g2_buf_8
set tree_top_buffer  sg13g2_buf_16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set lane_cell         swell_lane
set lane_clock_pin    core_clk
set sram_clock_pin    A_CLK
set sram_request_pins {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}

# The trunk's ends and channel come from these macros' outlines
set estimate_ram      u_core.u_est_ram.u_mem
set south_bank        u_core.u_bank4.u_mem
set north_bank        u_core.u_bank0.u_mem
set result_clock_pin  u_core.u_egress.u_res_clk_gate.u_cell/GCLK

set trunk_buffer      sg13g2_buf_16
set trunk_step        400.0
set trunk_inset       10.0
set trunk_rule        clock_trunk
set clock_wire_layers {Metal4 Metal5}
set cts_cluster_size  8
set cts_max_skew      0.0
# Strong buffers only: the weak ones gave a tree of ten levels, 0.2 to 0.4 ns
# each, and an insertion over 3.5 ns once routed
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clocks stay within a window around their port registers
# (specification section 14.1), here with margin on both sides for the
# route stage
set sram_min_lag      -0.40
set sram_max_lag      0.40
set sram_lag_buffer   sg13g2_buf_2
set sram_lag_step     0.10

# The tree is evened out to these at the slow corner, with margin under the
# sign-off limits of 150 ps at typical and 0.6 ns of skew. An aim of 0.15 ns
# gave a tree that left the global route 25,000 tracks over; the routed
# leaves that miss are sized up on extracted parasitics (eco.tcl).
set clock_max_slew    0.20
set clock_max_skew    0.40

# Falling-edge branches later than the mean by more than this move up
set inverter_lift_above 0.10

# Hold into the SRAMs needs about 0.1 ns in hand at placement
set hold_margin       0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set antenna_cell       sg13g2_antennanp
set antenna_pin        A
set route_layers       {Metal1 Metal5}
set clock_route_layers {Metal3 Metal5}
# Metal2 kept light, since crowding it slows the detailed route most
set route_adjustments  {Metal1 0.50 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads      6

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Margins over the extracted slack, for what sign-off's own extraction and
# the fill add
set eco_setup_margin   0.03
set eco_hold_margin    0.05
set antenna_margin     30
set eco_clock_slew     0.18
set eco_clock_buffers  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Last targeted repairs (trim.tcl)
# ----------------------------------------------------------------------------

# Ahead of each lane's scan-out lockup latch
set scan_lockup_delay  sg13g2_dlygate4sd3_1
# Percent of every load limit kept in hand: sign-off's slow extraction
# prices capacitance 1.12 times the kit's rules
set trim_cap_margin    12

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_groups     {core_clk smp_clk res_clk_div res_clk asynchronous}
