# ============================================================================
# settings.tcl
# Chip settings for a test layout, from make_chip_cases.py
# ============================================================================

set signal_layers        {Metal2 Metal5}
set row_halo             6.0
set io_offset            140.0
set io_length            180.0
set port_layer           Metal5
set pads(west)           {core_clk vdd vss smp_data[0:5] smp_clk smp_data[6:11] smp_credit iovdd iovss}
set pads(north)          {vdd vss res_ready res_data[7:4] iovdd iovss res_clk res_data[3:0] vdd vss}
set pads(south)          {vdd vss rst_n test_mode scan_en scan_in[0:3] iovdd iovss scan_out[0:3] vdd vss}
set pads(east)           {vdd vss pps vdd vss irq ovf busy iovdd iovss vdd vss}
set route_layers         {Metal1 Metal5}
set clock_route_layers   {Metal3 Metal5}
