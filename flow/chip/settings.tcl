# ============================================================================
# settings.tcl
# Chip layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top              swell_demod
set flow_sdc         {constraints/chip_func.sdc}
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
set die_size         2711.0
set core_width       1950.24
set core_height      1950.48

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
# Clock trees in the order that a chain visits them on rising edges, and in
# reverse on falling edges: the sample tree never meets the divided one,
# whose clocks share no period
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

# TopMetal2 rail bands of the I/O supplies, from the pad cells' outer edge
set io_vdd_band      {68.75 88.75}
set io_vss_band      {37.25 57.25}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set layer_adjustment 0.30
