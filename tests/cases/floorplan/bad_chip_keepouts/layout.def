# layout.def, written by tests/cases/floorplan/make_chip_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swell_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2787000 2787000 ) ;
ROW ROW_CORE CoreSite 380160 378000 N DO 4221 BY 536 STEP 480 3780 ;
COMPONENTS 167 ;
    - IO_BOND_u_pad_busy.u_pad bondpad_70x70 + FIXED ( 2647000 1627000 ) W ;
    - IO_BOND_u_pad_core_clk.u_pad bondpad_70x70 + FIXED ( 70000 342000 ) FW ;
    - IO_BOND_u_pad_iovdd_e0 bondpad_70x70 + FIXED ( 2647000 1806000 ) W ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 1291000 2647000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 1485000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 2263000 ) FW ;
    - IO_BOND_u_pad_iovss_e0 bondpad_70x70 + FIXED ( 2647000 1985000 ) W ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 1426000 2647000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 1611000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 2376000 ) FW ;
    - IO_BOND_u_pad_irq.u_pad bondpad_70x70 + FIXED ( 2647000 1269000 ) W ;
    - IO_BOND_u_pad_ovf.u_pad bondpad_70x70 + FIXED ( 2647000 1448000 ) W ;
    - IO_BOND_u_pad_pps.u_pad bondpad_70x70 + FIXED ( 2647000 732000 ) W ;
    - IO_BOND_u_pad_res_clk.u_pad bondpad_70x70 + FIXED ( 1560000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_0.u_pad bondpad_70x70 + FIXED ( 2097000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_1.u_pad bondpad_70x70 + FIXED ( 1962000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_2.u_pad bondpad_70x70 + FIXED ( 1828000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_3.u_pad bondpad_70x70 + FIXED ( 1694000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_4.u_pad bondpad_70x70 + FIXED ( 1157000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_5.u_pad bondpad_70x70 + FIXED ( 1023000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_6.u_pad bondpad_70x70 + FIXED ( 889000 2647000 ) FS ;
    - IO_BOND_u_pad_res_data_7.u_pad bondpad_70x70 + FIXED ( 755000 2647000 ) FS ;
    - IO_BOND_u_pad_res_ready.u_pad bondpad_70x70 + FIXED ( 620000 2647000 ) FS ;
    - IO_BOND_u_pad_rst_n.u_pad bondpad_70x70 + FIXED ( 601000 70000 ) N ;
    - IO_BOND_u_pad_scan_en.u_pad bondpad_70x70 + FIXED ( 853000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_0.u_pad bondpad_70x70 + FIXED ( 980000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_1.u_pad bondpad_70x70 + FIXED ( 1106000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_2.u_pad bondpad_70x70 + FIXED ( 1232000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_3.u_pad bondpad_70x70 + FIXED ( 1359000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_0.u_pad bondpad_70x70 + FIXED ( 1737000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_1.u_pad bondpad_70x70 + FIXED ( 1864000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_2.u_pad bondpad_70x70 + FIXED ( 1990000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_3.u_pad bondpad_70x70 + FIXED ( 2116000 70000 ) N ;
    - IO_BOND_u_pad_smp_clk.u_pad bondpad_70x70 + FIXED ( 70000 1359000 ) FW ;
    - IO_BOND_u_pad_smp_credit.u_pad bondpad_70x70 + FIXED ( 70000 2150000 ) FW ;
    - IO_BOND_u_pad_smp_data_0.u_pad bondpad_70x70 + FIXED ( 70000 681000 ) FW ;
    - IO_BOND_u_pad_smp_data_1.u_pad bondpad_70x70 + FIXED ( 70000 794000 ) FW ;
    - IO_BOND_u_pad_smp_data_10.u_pad bondpad_70x70 + FIXED ( 70000 1924000 ) FW ;
    - IO_BOND_u_pad_smp_data_11.u_pad bondpad_70x70 + FIXED ( 70000 2037000 ) FW ;
    - IO_BOND_u_pad_smp_data_2.u_pad bondpad_70x70 + FIXED ( 70000 907000 ) FW ;
    - IO_BOND_u_pad_smp_data_3.u_pad bondpad_70x70 + FIXED ( 70000 1020000 ) FW ;
    - IO_BOND_u_pad_smp_data_4.u_pad bondpad_70x70 + FIXED ( 70000 1133000 ) FW ;
    - IO_BOND_u_pad_smp_data_5.u_pad bondpad_70x70 + FIXED ( 70000 1246000 ) FW ;
    - IO_BOND_u_pad_smp_data_6.u_pad bondpad_70x70 + FIXED ( 70000 1472000 ) FW ;
    - IO_BOND_u_pad_smp_data_7.u_pad bondpad_70x70 + FIXED ( 70000 1585000 ) FW ;
    - IO_BOND_u_pad_smp_data_8.u_pad bondpad_70x70 + FIXED ( 70000 1698000 ) FW ;
    - IO_BOND_u_pad_smp_data_9.u_pad bondpad_70x70 + FIXED ( 70000 1811000 ) FW ;
    - IO_BOND_u_pad_test_mode.u_pad bondpad_70x70 + FIXED ( 727000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 2647000 374000 ) W ;
    - IO_BOND_u_pad_vdd_e1 bondpad_70x70 + FIXED ( 2647000 911000 ) W ;
    - IO_BOND_u_pad_vdd_e2 bondpad_70x70 + FIXED ( 2647000 2164000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 352000 2647000 ) FS ;
    - IO_BOND_u_pad_vdd_n1 bondpad_70x70 + FIXED ( 2231000 2647000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 348000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s1 bondpad_70x70 + FIXED ( 2243000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 455000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 2647000 553000 ) W ;
    - IO_BOND_u_pad_vss_e1 bondpad_70x70 + FIXED ( 2647000 1090000 ) W ;
    - IO_BOND_u_pad_vss_e2 bondpad_70x70 + FIXED ( 2647000 2343000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 486000 2647000 ) FS ;
    - IO_BOND_u_pad_vss_n1 bondpad_70x70 + FIXED ( 2365000 2647000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 474000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 2369000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 568000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2467000 2467000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2467000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2467000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_core.u_bank0.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 380160 1844640 ) N ;
    - u_core.u_bank1.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 916320 1844640 ) N ;
    - u_core.u_bank2.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1452960 1844640 ) N ;
    - u_core.u_bank3.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1989600 1844640 ) N ;
    - u_core.u_bank4.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 380160 672840 ) FS ;
    - u_core.u_bank5.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 916320 672840 ) FS ;
    - u_core.u_bank6.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1452960 672840 ) FS ;
    - u_core.u_bank7.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1989600 672840 ) FS ;
    - u_core.u_est_ram.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000800 378000 ) FS ;
    - u_core.u_lane0 swell_lane + FIXED ( 540000 1432620 ) N ;
    - u_core.u_lane1 swell_lane + FIXED ( 540000 1062180 ) N ;
    - u_core.u_lane2 swell_lane + FIXED ( 1621440 1432620 ) FN ;
    - u_core.u_lane3 swell_lane + FIXED ( 1621440 1062180 ) FN ;
    - u_core.u_res_ram.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1184640 2285300 ) N ;
    - u_pad_busy.u_pad sg13g2_IOPadOut16mA + FIXED ( 2467000 1622000 ) W ;
    - u_pad_core_clk.u_pad sg13g2_IOPadIn + FIXED ( 140000 337000 ) FW ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 2467000 1801000 ) W ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 1286000 2467000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 1480000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 2258000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 2467000 1980000 ) W ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 1421000 2467000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 1606000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 2371000 ) FW ;
    - u_pad_irq.u_pad sg13g2_IOPadOut16mA + FIXED ( 2467000 1264000 ) W ;
    - u_pad_ovf.u_pad sg13g2_IOPadOut16mA + FIXED ( 2467000 1443000 ) W ;
    - u_pad_pps.u_pad sg13g2_IOPadIn + FIXED ( 2467000 727000 ) W ;
    - u_pad_res_clk.u_pad sg13g2_IOPadOut16mA + FIXED ( 1555000 2467000 ) FS ;
    - u_pad_res_data_0.u_pad sg13g2_IOPadOut16mA + FIXED ( 2092000 2467000 ) FS ;
    - u_pad_res_data_1.u_pad sg13g2_IOPadOut16mA + FIXED ( 1957000 2467000 ) FS ;
    - u_pad_res_data_2.u_pad sg13g2_IOPadOut16mA + FIXED ( 1823000 2467000 ) FS ;
    - u_pad_res_data_3.u_pad sg13g2_IOPadOut16mA + FIXED ( 1689000 2467000 ) FS ;
    - u_pad_res_data_4.u_pad sg13g2_IOPadOut16mA + FIXED ( 1152000 2467000 ) FS ;
    - u_pad_res_data_5.u_pad sg13g2_IOPadOut16mA + FIXED ( 1018000 2467000 ) FS ;
    - u_pad_res_data_6.u_pad sg13g2_IOPadOut16mA + FIXED ( 884000 2467000 ) FS ;
    - u_pad_res_data_7.u_pad sg13g2_IOPadOut16mA + FIXED ( 750000 2467000 ) FS ;
    - u_pad_res_ready.u_pad sg13g2_IOPadIn + FIXED ( 615000 2467000 ) FS ;
    - u_pad_rst_n.u_pad sg13g2_IOPadIn + FIXED ( 596000 140000 ) N ;
    - u_pad_scan_en.u_pad sg13g2_IOPadIn + FIXED ( 848000 140000 ) N ;
    - u_pad_scan_in_0.u_pad sg13g2_IOPadIn + FIXED ( 975000 140000 ) N ;
    - u_pad_scan_in_1.u_pad sg13g2_IOPadIn + FIXED ( 1101000 140000 ) N ;
    - u_pad_scan_in_2.u_pad sg13g2_IOPadIn + FIXED ( 1227000 140000 ) N ;
    - u_pad_scan_in_3.u_pad sg13g2_IOPadIn + FIXED ( 1354000 140000 ) N ;
    - u_pad_scan_out_0.u_pad sg13g2_IOPadOut16mA + FIXED ( 1732000 140000 ) N ;
    - u_pad_scan_out_1.u_pad sg13g2_IOPadOut16mA + FIXED ( 1859000 140000 ) N ;
    - u_pad_scan_out_2.u_pad sg13g2_IOPadOut16mA + FIXED ( 1985000 140000 ) N ;
    - u_pad_scan_out_3.u_pad sg13g2_IOPadOut16mA + FIXED ( 2111000 140000 ) N ;
    - u_pad_smp_clk.u_pad sg13g2_IOPadIn + FIXED ( 140000 1354000 ) FW ;
    - u_pad_smp_credit.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 2145000 ) FW ;
    - u_pad_smp_data_0.u_pad sg13g2_IOPadIn + FIXED ( 140000 676000 ) FW ;
    - u_pad_smp_data_1.u_pad sg13g2_IOPadIn + FIXED ( 140000 789000 ) FW ;
    - u_pad_smp_data_10.u_pad sg13g2_IOPadIn + FIXED ( 140000 1919000 ) FW ;
    - u_pad_smp_data_11.u_pad sg13g2_IOPadIn + FIXED ( 140000 2032000 ) FW ;
    - u_pad_smp_data_2.u_pad sg13g2_IOPadIn + FIXED ( 140000 902000 ) FW ;
    - u_pad_smp_data_3.u_pad sg13g2_IOPadIn + FIXED ( 140000 1015000 ) FW ;
    - u_pad_smp_data_4.u_pad sg13g2_IOPadIn + FIXED ( 140000 1128000 ) FW ;
    - u_pad_smp_data_5.u_pad sg13g2_IOPadIn + FIXED ( 140000 1241000 ) FW ;
    - u_pad_smp_data_6.u_pad sg13g2_IOPadIn + FIXED ( 140000 1467000 ) FW ;
    - u_pad_smp_data_7.u_pad sg13g2_IOPadIn + FIXED ( 140000 1580000 ) FW ;
    - u_pad_smp_data_8.u_pad sg13g2_IOPadIn + FIXED ( 140000 1693000 ) FW ;
    - u_pad_smp_data_9.u_pad sg13g2_IOPadIn + FIXED ( 140000 1806000 ) FW ;
    - u_pad_test_mode.u_pad sg13g2_IOPadIn + FIXED ( 722000 140000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 2467000 369000 ) W ;
    - u_pad_vdd_e1 sg13g2_IOPadVdd + FIXED ( 2467000 906000 ) W ;
    - u_pad_vdd_e2 sg13g2_IOPadVdd + FIXED ( 2467000 2159000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 347000 2467000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 2226000 2467000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 343000 140000 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 2238000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 450000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 2467000 548000 ) W ;
    - u_pad_vss_e1 sg13g2_IOPadVss + FIXED ( 2467000 1085000 ) W ;
    - u_pad_vss_e2 sg13g2_IOPadVss + FIXED ( 2467000 2338000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 481000 2467000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 2360000 2467000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 469000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 2364000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 563000 ) FW ;
    - u_core.u_xbar.u_port0.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 579360 1821960 ) N ;
    - u_core.u_xbar.u_port1.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 1115520 1821960 ) N ;
    - u_core.u_xbar.u_port2.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 1652160 1821960 ) N ;
    - u_core.u_xbar.u_port3.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 2188800 1821960 ) N ;
    - u_core.u_xbar.u_port4.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 579360 1028160 ) N ;
    - u_core.u_xbar.u_port5.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 1115520 1028160 ) N ;
    - u_core.u_xbar.u_port6.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 1652160 1028160 ) N ;
    - u_core.u_xbar.u_port7.data\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 2188800 1028160 ) N ;
    - u_core.u_egress.u_word_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1193280 1349460 ) N ;
    - u_core.u_timebase.count\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 1212960 1349460 ) N ;
    - scan_en_buffer sg13g2_buf_8 + PLACED ( 1233120 1349460 ) N ;
    - scan_in_0_buffer sg13g2_buf_2 + PLACED ( 1253280 1349460 ) N ;
    - scan_0_lockup sg13g2_dllrq_1 + PLACED ( 1272960 1349460 ) N ;
    - scan_in_1_buffer sg13g2_buf_2 + PLACED ( 1293120 1349460 ) N ;
    - scan_1_lockup sg13g2_dllrq_1 + PLACED ( 1313280 1349460 ) N ;
    - scan_in_2_buffer sg13g2_buf_2 + PLACED ( 1332960 1349460 ) N ;
    - scan_2_lockup sg13g2_dllrq_1 + PLACED ( 1353120 1349460 ) N ;
    - scan_in_3_buffer sg13g2_buf_2 + PLACED ( 1373280 1349460 ) N ;
    - scan_3_lockup sg13g2_dllrq_1 + PLACED ( 1392960 1349460 ) N ;
    - halo_buffer sg13g2_buf_2 + PLACED ( 1985760 1942920 ) N ;
    - outside_buffer sg13g2_buf_2 + PLACED ( 340320 778680 ) N ;
END COMPONENTS
PINS 44 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 1841000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 2020000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -1023540 -3000 ) ( 1023540 3000 ) + FIXED ( 1399700 1116200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -1023540 -3000 ) ( 1023540 3000 ) + FIXED ( 1399700 1002800 ) N ;
    - busy + NET busy + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 1662000 ) N ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 377000 ) N ;
    - irq + NET irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 1304000 ) N ;
    - ovf + NET ovf + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 1483000 ) N ;
    - pps + NET pps + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2682000 767000 ) N ;
    - res_clk + NET res_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1595000 2682000 ) N ;
    - res_data[0] + NET res_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2132000 2682000 ) N ;
    - res_data[1] + NET res_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1997000 2682000 ) N ;
    - res_data[2] + NET res_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1863000 2682000 ) N ;
    - res_data[3] + NET res_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1729000 2682000 ) N ;
    - res_data[4] + NET res_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1192000 2682000 ) N ;
    - res_data[5] + NET res_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1058000 2682000 ) N ;
    - res_data[6] + NET res_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 924000 2682000 ) N ;
    - res_data[7] + NET res_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 790000 2682000 ) N ;
    - res_ready + NET res_ready + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 655000 2682000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 636000 105000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 888000 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1015000 105000 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1141000 105000 ) N ;
    - scan_in[2] + NET scan_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1267000 105000 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1394000 105000 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1772000 105000 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1899000 105000 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2025000 105000 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2151000 105000 ) N ;
    - smp_clk + NET smp_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1394000 ) N ;
    - smp_credit + NET smp_credit + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 2185000 ) N ;
    - smp_data[0] + NET smp_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 716000 ) N ;
    - smp_data[10] + NET smp_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1959000 ) N ;
    - smp_data[11] + NET smp_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 2072000 ) N ;
    - smp_data[1] + NET smp_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 829000 ) N ;
    - smp_data[2] + NET smp_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 942000 ) N ;
    - smp_data[3] + NET smp_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1055000 ) N ;
    - smp_data[4] + NET smp_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1168000 ) N ;
    - smp_data[5] + NET smp_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1281000 ) N ;
    - smp_data[6] + NET smp_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1507000 ) N ;
    - smp_data[7] + NET smp_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1620000 ) N ;
    - smp_data[8] + NET smp_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1733000 ) N ;
    - smp_data[9] + NET smp_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1846000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 762000 105000 ) N ;
END PINS
SPECIALNETS 42 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 380160 378000 ) ( 2406240 378000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 380160 478000 ) ( 2406240 478000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 380160 378000 ) ( 2406240 378000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 380160 498000 ) ( 2406240 498000 ) ;
    - busy ( PIN busy ) ( u_pad_busy.u_pad pad ) ( IO_BOND_u_pad_busy.u_pad pad ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk.u_pad pad ) ( IO_BOND_u_pad_core_clk.u_pad pad ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_pad_irq.u_pad pad ) ( IO_BOND_u_pad_irq.u_pad pad ) + USE SIGNAL ;
    - ovf ( PIN ovf ) ( u_pad_ovf.u_pad pad ) ( IO_BOND_u_pad_ovf.u_pad pad ) + USE SIGNAL ;
    - pps ( PIN pps ) ( u_pad_pps.u_pad pad ) ( IO_BOND_u_pad_pps.u_pad pad ) + USE SIGNAL ;
    - res_clk ( PIN res_clk ) ( u_pad_res_clk.u_pad pad ) ( IO_BOND_u_pad_res_clk.u_pad pad ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( u_pad_res_data_0.u_pad pad ) ( IO_BOND_u_pad_res_data_0.u_pad pad ) + USE SIGNAL ;
    - res_data[1] ( PIN res_data[1] ) ( u_pad_res_data_1.u_pad pad ) ( IO_BOND_u_pad_res_data_1.u_pad pad ) + USE SIGNAL ;
    - res_data[2] ( PIN res_data[2] ) ( u_pad_res_data_2.u_pad pad ) ( IO_BOND_u_pad_res_data_2.u_pad pad ) + USE SIGNAL ;
    - res_data[3] ( PIN res_data[3] ) ( u_pad_res_data_3.u_pad pad ) ( IO_BOND_u_pad_res_data_3.u_pad pad ) + USE SIGNAL ;
    - res_data[4] ( PIN res_data[4] ) ( u_pad_res_data_4.u_pad pad ) ( IO_BOND_u_pad_res_data_4.u_pad pad ) + USE SIGNAL ;
    - res_data[5] ( PIN res_data[5] ) ( u_pad_res_data_5.u_pad pad ) ( IO_BOND_u_pad_res_data_5.u_pad pad ) + USE SIGNAL ;
    - res_data[6] ( PIN res_data[6] ) ( u_pad_res_data_6.u_pad pad ) ( IO_BOND_u_pad_res_data_6.u_pad pad ) + USE SIGNAL ;
    - res_data[7] ( PIN res_data[7] ) ( u_pad_res_data_7.u_pad pad ) ( IO_BOND_u_pad_res_data_7.u_pad pad ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) ( u_pad_res_ready.u_pad pad ) ( IO_BOND_u_pad_res_ready.u_pad pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n.u_pad pad ) ( IO_BOND_u_pad_rst_n.u_pad pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_pad pad ) ( IO_BOND_u_pad_scan_en.u_pad pad ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0.u_pad pad ) ( IO_BOND_u_pad_scan_in_0.u_pad pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1.u_pad pad ) ( IO_BOND_u_pad_scan_in_1.u_pad pad ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pad_scan_in_2.u_pad pad ) ( IO_BOND_u_pad_scan_in_2.u_pad pad ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pad_scan_in_3.u_pad pad ) ( IO_BOND_u_pad_scan_in_3.u_pad pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0.u_pad pad ) ( IO_BOND_u_pad_scan_out_0.u_pad pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1.u_pad pad ) ( IO_BOND_u_pad_scan_out_1.u_pad pad ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pad_scan_out_2.u_pad pad ) ( IO_BOND_u_pad_scan_out_2.u_pad pad ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_pad_scan_out_3.u_pad pad ) ( IO_BOND_u_pad_scan_out_3.u_pad pad ) + USE SIGNAL ;
    - smp_clk ( PIN smp_clk ) ( u_pad_smp_clk.u_pad pad ) ( IO_BOND_u_pad_smp_clk.u_pad pad ) + USE SIGNAL ;
    - smp_credit ( PIN smp_credit ) ( u_pad_smp_credit.u_pad pad ) ( IO_BOND_u_pad_smp_credit.u_pad pad ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_pad_smp_data_0.u_pad pad ) ( IO_BOND_u_pad_smp_data_0.u_pad pad ) + USE SIGNAL ;
    - smp_data[10] ( PIN smp_data[10] ) ( u_pad_smp_data_10.u_pad pad ) ( IO_BOND_u_pad_smp_data_10.u_pad pad ) + USE SIGNAL ;
    - smp_data[11] ( PIN smp_data[11] ) ( u_pad_smp_data_11.u_pad pad ) ( IO_BOND_u_pad_smp_data_11.u_pad pad ) + USE SIGNAL ;
    - smp_data[1] ( PIN smp_data[1] ) ( u_pad_smp_data_1.u_pad pad ) ( IO_BOND_u_pad_smp_data_1.u_pad pad ) + USE SIGNAL ;
    - smp_data[2] ( PIN smp_data[2] ) ( u_pad_smp_data_2.u_pad pad ) ( IO_BOND_u_pad_smp_data_2.u_pad pad ) + USE SIGNAL ;
    - smp_data[3] ( PIN smp_data[3] ) ( u_pad_smp_data_3.u_pad pad ) ( IO_BOND_u_pad_smp_data_3.u_pad pad ) + USE SIGNAL ;
    - smp_data[4] ( PIN smp_data[4] ) ( u_pad_smp_data_4.u_pad pad ) ( IO_BOND_u_pad_smp_data_4.u_pad pad ) + USE SIGNAL ;
    - smp_data[5] ( PIN smp_data[5] ) ( u_pad_smp_data_5.u_pad pad ) ( IO_BOND_u_pad_smp_data_5.u_pad pad ) + USE SIGNAL ;
    - smp_data[6] ( PIN smp_data[6] ) ( u_pad_smp_data_6.u_pad pad ) ( IO_BOND_u_pad_smp_data_6.u_pad pad ) + USE SIGNAL ;
    - smp_data[7] ( PIN smp_data[7] ) ( u_pad_smp_data_7.u_pad pad ) ( IO_BOND_u_pad_smp_data_7.u_pad pad ) + USE SIGNAL ;
    - smp_data[8] ( PIN smp_data[8] ) ( u_pad_smp_data_8.u_pad pad ) ( IO_BOND_u_pad_smp_data_8.u_pad pad ) + USE SIGNAL ;
    - smp_data[9] ( PIN smp_data[9] ) ( u_pad_smp_data_9.u_pad pad ) ( IO_BOND_u_pad_smp_data_9.u_pad pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode.u_pad pad ) ( IO_BOND_u_pad_test_mode.u_pad pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 27 ;
    - scan_en_core ( u_pad_scan_en.u_pad p2c ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buffer X ) ( u_core.u_egress.u_word_gate.u_cell SCE ) ( u_core.u_xbar.u_port0.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_xbar.u_port1.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_lane0 scan_en ) ( u_core.u_xbar.u_port2.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_xbar.u_port3.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_lane1 scan_en ) ( u_core.u_xbar.u_port4.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_xbar.u_port5.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_lane2 scan_en ) ( u_core.u_xbar.u_port6.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_xbar.u_port7.data\[0\]$_DFF_PP0_ SCE ) ( u_core.u_timebase.count\[0\]$_DFF_PP0_ SCE ) ( u_core.u_lane3 scan_en ) + USE SIGNAL ;
    - scan_in_0_core ( u_pad_scan_in_0.u_pad p2c ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - scan_0_0 ( scan_in_0_buffer X ) ( u_core.u_xbar.u_port0.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_0_1 ( u_core.u_xbar.u_port0.data\[0\]$_DFF_PP0_ Q ) ( u_core.u_xbar.u_port1.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_0_lockup_d ( u_core.u_xbar.u_port1.data\[0\]$_DFF_PP0_ Q ) ( scan_0_lockup D ) + USE SIGNAL ;
    - scan_0_lane_in ( scan_0_lockup Q ) ( u_core.u_lane0 scan_in ) + USE SIGNAL ;
    - scan_0_lane_out ( u_core.u_lane0 scan_out ) ( u_pad_scan_out_0.u_pad c2p ) + USE SIGNAL ;
    - scan_in_1_core ( u_pad_scan_in_1.u_pad p2c ) ( scan_in_1_buffer A ) + USE SIGNAL ;
    - scan_1_0 ( scan_in_1_buffer X ) ( u_core.u_xbar.u_port2.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_1_1 ( u_core.u_xbar.u_port2.data\[0\]$_DFF_PP0_ Q ) ( u_core.u_xbar.u_port3.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_1_lockup_d ( u_core.u_xbar.u_port3.data\[0\]$_DFF_PP0_ Q ) ( scan_1_lockup D ) + USE SIGNAL ;
    - scan_1_lane_in ( scan_1_lockup Q ) ( u_core.u_lane1 scan_in ) + USE SIGNAL ;
    - scan_1_lane_out ( u_core.u_lane1 scan_out ) ( u_pad_scan_out_1.u_pad c2p ) + USE SIGNAL ;
    - scan_in_2_core ( u_pad_scan_in_2.u_pad p2c ) ( scan_in_2_buffer A ) + USE SIGNAL ;
    - scan_2_0 ( scan_in_2_buffer X ) ( u_core.u_xbar.u_port4.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_2_1 ( u_core.u_xbar.u_port4.data\[0\]$_DFF_PP0_ Q ) ( u_core.u_xbar.u_port5.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_2_lockup_d ( u_core.u_xbar.u_port5.data\[0\]$_DFF_PP0_ Q ) ( scan_2_lockup D ) + USE SIGNAL ;
    - scan_2_lane_in ( scan_2_lockup Q ) ( u_core.u_lane2 scan_in ) + USE SIGNAL ;
    - scan_2_lane_out ( u_core.u_lane2 scan_out ) ( u_pad_scan_out_2.u_pad c2p ) + USE SIGNAL ;
    - scan_in_3_core ( u_pad_scan_in_3.u_pad p2c ) ( scan_in_3_buffer A ) + USE SIGNAL ;
    - scan_3_0 ( scan_in_3_buffer X ) ( u_core.u_xbar.u_port6.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_3_1 ( u_core.u_xbar.u_port6.data\[0\]$_DFF_PP0_ Q ) ( u_core.u_xbar.u_port7.data\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_3_2 ( u_core.u_xbar.u_port7.data\[0\]$_DFF_PP0_ Q ) ( u_core.u_timebase.count\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_3_lockup_d ( u_core.u_timebase.count\[0\]$_DFF_PP0_ Q ) ( scan_3_lockup D ) + USE SIGNAL ;
    - scan_3_lane_in ( scan_3_lockup Q ) ( u_core.u_lane3 scan_in ) + USE SIGNAL ;
    - scan_3_lane_out ( u_core.u_lane3 scan_out ) ( u_pad_scan_out_3.u_pad c2p ) + USE SIGNAL ;
END NETS
END DESIGN
