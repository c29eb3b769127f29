# ============================================================================
# settings.tcl
# Chip layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top              swell_demod
set flow_sdc         {constraints/chip_func.sdc constraints/chip_layout.sdc}
# test_mode stays held: left free, it lets core_clk reach the sample and result
# registers through their clock muxes and times paths that no mode has
set flow_free_ports  {scan_en}
# Ends that the layout's timer finds unconstrained and sign-off does not:
# the forwarded clock's port, the pps synchronizer's first stage, which
# set_max_delay alone bounds, and the result clock gate's test enable, held
# in every sign-off mode and free here
set open_ends        {res_clk u_core.u_egress.u_res_clk_gate.u_cell/SCE
                      u_core.u_timebase.u_pps_sync.stage1$_DFF_PP0_/D}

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

# SRAM clocks lag their launching flops by at least this much
set sram_min_lag      0.05
set sram_lag_buffer   sg13g2_buf_2
set sram_lag_step     0.10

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
set route_hold_margin  0.05
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads      6
set route_busy_load    10.0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_groups     {core_clk smp_clk res_clk_div res_clk asynchronous}
