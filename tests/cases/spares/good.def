# Four full spare clusters around a few cells of a small synthetic layout, two on pclk and chain 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llme_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 66000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 2592 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 2592 BY 1 STEP 54 0 ;
COMPONENTS 114 ;
    - spare_00_00 INVx2_ASAP7_75t_R + PLACED ( 14627 14865 ) N ;
    - spare_00_01 INVx2_ASAP7_75t_R + PLACED ( 14843 14865 ) N ;
    - spare_00_02 BUFx2_ASAP7_75t_R + PLACED ( 15059 14865 ) N ;
    - spare_00_03 BUFx2_ASAP7_75t_R + PLACED ( 15329 14865 ) N ;
    - spare_00_04 NAND2x1_ASAP7_75t_R + PLACED ( 15599 14865 ) N ;
    - spare_00_05 NAND2x1_ASAP7_75t_R + PLACED ( 15923 14865 ) N ;
    - spare_00_06 NOR2x1_ASAP7_75t_R + PLACED ( 16247 14865 ) N ;
    - spare_00_07 NOR2x1_ASAP7_75t_R + PLACED ( 16571 14865 ) N ;
    - spare_00_08 AND2x2_ASAP7_75t_R + PLACED ( 16895 14865 ) N ;
    - spare_00_09 OR2x2_ASAP7_75t_R + PLACED ( 17219 14865 ) N ;
    - spare_00_10 XOR2x1_ASAP7_75t_R + PLACED ( 17543 14865 ) N ;
    - spare_00_11 XNOR2x1_ASAP7_75t_R + PLACED ( 18191 14865 ) N ;
    - spare_00_12 AOI22x1_ASAP7_75t_R + PLACED ( 18839 14865 ) N ;
    - spare_00_13 AOI22x1_ASAP7_75t_R + PLACED ( 19379 14865 ) N ;
    - spare_00_14 OAI22x1_ASAP7_75t_R + PLACED ( 19919 14865 ) N ;
    - spare_00_15 OAI22x1_ASAP7_75t_R + PLACED ( 20459 14865 ) N ;
    - spare_00_16 AOI21x1_ASAP7_75t_R + PLACED ( 20999 14865 ) N ;
    - spare_00_17 OAI21x1_ASAP7_75t_R + PLACED ( 21431 14865 ) N ;
    - spare_00_18 AO22x1_ASAP7_75t_R + PLACED ( 21863 14865 ) N ;
    - spare_00_19 SDFHx1_ASAP7_75t_R + PLACED ( 22349 14865 ) N ;
    - spare_00_20 SDFHx1_ASAP7_75t_R + PLACED ( 23699 14865 ) N ;
    - spare_00_21 TIEHIx1_ASAP7_75t_R + PLACED ( 25049 14865 ) N ;
    - spare_00_22 TIELOx1_ASAP7_75t_R + PLACED ( 25211 14865 ) N ;
    - spare_01_00 INVx2_ASAP7_75t_R + PLACED ( 54627 14865 ) N ;
    - spare_01_01 INVx2_ASAP7_75t_R + PLACED ( 54843 14865 ) N ;
    - spare_01_02 BUFx2_ASAP7_75t_R + PLACED ( 55059 14865 ) N ;
    - spare_01_03 BUFx2_ASAP7_75t_R + PLACED ( 55329 14865 ) N ;
    - spare_01_04 NAND2x1_ASAP7_75t_R + PLACED ( 55599 14865 ) N ;
    - spare_01_05 NAND2x1_ASAP7_75t_R + PLACED ( 55923 14865 ) N ;
    - spare_01_06 NOR2x1_ASAP7_75t_R + PLACED ( 56247 14865 ) N ;
    - spare_01_07 NOR2x1_ASAP7_75t_R + PLACED ( 56571 14865 ) N ;
    - spare_01_08 AND2x2_ASAP7_75t_R + PLACED ( 56895 14865 ) N ;
    - spare_01_09 OR2x2_ASAP7_75t_R + PLACED ( 57219 14865 ) N ;
    - spare_01_10 XOR2x1_ASAP7_75t_R + PLACED ( 57543 14865 ) N ;
    - spare_01_11 XNOR2x1_ASAP7_75t_R + PLACED ( 58191 14865 ) N ;
    - spare_01_12 AOI22x1_ASAP7_75t_R + PLACED ( 58839 14865 ) N ;
    - spare_01_13 AOI22x1_ASAP7_75t_R + PLACED ( 59379 14865 ) N ;
    - spare_01_14 OAI22x1_ASAP7_75t_R + PLACED ( 59919 14865 ) N ;
    - spare_01_15 OAI22x1_ASAP7_75t_R + PLACED ( 60459 14865 ) N ;
    - spare_01_16 AOI21x1_ASAP7_75t_R + PLACED ( 60999 14865 ) N ;
    - spare_01_17 OAI21x1_ASAP7_75t_R + PLACED ( 61431 14865 ) N ;
    - spare_01_18 AO22x1_ASAP7_75t_R + PLACED ( 61863 14865 ) N ;
    - spare_01_19 SDFHx1_ASAP7_75t_R + PLACED ( 62349 14865 ) N ;
    - spare_01_20 SDFHx1_ASAP7_75t_R + PLACED ( 63699 14865 ) N ;
    - spare_01_21 TIEHIx1_ASAP7_75t_R + PLACED ( 65049 14865 ) N ;
    - spare_01_22 TIELOx1_ASAP7_75t_R + PLACED ( 65211 14865 ) N ;
    - spare_02_00 INVx2_ASAP7_75t_R + PLACED ( 14627 44865 ) N ;
    - spare_02_01 INVx2_ASAP7_75t_R + PLACED ( 14843 44865 ) N ;
    - spare_02_02 BUFx2_ASAP7_75t_R + PLACED ( 15059 44865 ) N ;
    - spare_02_03 BUFx2_ASAP7_75t_R + PLACED ( 15329 44865 ) N ;
    - spare_02_04 NAND2x1_ASAP7_75t_R + PLACED ( 15599 44865 ) N ;
    - spare_02_05 NAND2x1_ASAP7_75t_R + PLACED ( 15923 44865 ) N ;
    - spare_02_06 NOR2x1_ASAP7_75t_R + PLACED ( 16247 44865 ) N ;
    - spare_02_07 NOR2x1_ASAP7_75t_R + PLACED ( 16571 44865 ) N ;
    - spare_02_08 AND2x2_ASAP7_75t_R + PLACED ( 16895 44865 ) N ;
    - spare_02_09 OR2x2_ASAP7_75t_R + PLACED ( 17219 44865 ) N ;
    - spare_02_10 XOR2x1_ASAP7_75t_R + PLACED ( 17543 44865 ) N ;
    - spare_02_11 XNOR2x1_ASAP7_75t_R + PLACED ( 18191 44865 ) N ;
    - spare_02_12 AOI22x1_ASAP7_75t_R + PLACED ( 18839 44865 ) N ;
    - spare_02_13 AOI22x1_ASAP7_75t_R + PLACED ( 19379 44865 ) N ;
    - spare_02_14 OAI22x1_ASAP7_75t_R + PLACED ( 19919 44865 ) N ;
    - spare_02_15 OAI22x1_ASAP7_75t_R + PLACED ( 20459 44865 ) N ;
    - spare_02_16 AOI21x1_ASAP7_75t_R + PLACED ( 20999 44865 ) N ;
    - spare_02_17 OAI21x1_ASAP7_75t_R + PLACED ( 21431 44865 ) N ;
    - spare_02_18 AO22x1_ASAP7_75t_R + PLACED ( 21863 44865 ) N ;
    - spare_02_19 SDFHx1_ASAP7_75t_R + PLACED ( 22349 44865 ) N ;
    - spare_02_20 SDFHx1_ASAP7_75t_R + PLACED ( 23699 44865 ) N ;
    - spare_02_21 TIEHIx1_ASAP7_75t_R + PLACED ( 25049 44865 ) N ;
    - spare_02_22 TIELOx1_ASAP7_75t_R + PLACED ( 25211 44865 ) N ;
    - spare_03_00 INVx2_ASAP7_75t_R + PLACED ( 54627 44865 ) N ;
    - spare_03_01 INVx2_ASAP7_75t_R + PLACED ( 54843 44865 ) N ;
    - spare_03_02 BUFx2_ASAP7_75t_R + PLACED ( 55059 44865 ) N ;
    - spare_03_03 BUFx2_ASAP7_75t_R + PLACED ( 55329 44865 ) N ;
    - spare_03_04 NAND2x1_ASAP7_75t_R + PLACED ( 55599 44865 ) N ;
    - spare_03_05 NAND2x1_ASAP7_75t_R + PLACED ( 55923 44865 ) N ;
    - spare_03_06 NOR2x1_ASAP7_75t_R + PLACED ( 56247 44865 ) N ;
    - spare_03_07 NOR2x1_ASAP7_75t_R + PLACED ( 56571 44865 ) N ;
    - spare_03_08 AND2x2_ASAP7_75t_R + PLACED ( 56895 44865 ) N ;
    - spare_03_09 OR2x2_ASAP7_75t_R + PLACED ( 57219 44865 ) N ;
    - spare_03_10 XOR2x1_ASAP7_75t_R + PLACED ( 57543 44865 ) N ;
    - spare_03_11 XNOR2x1_ASAP7_75t_R + PLACED ( 58191 44865 ) N ;
    - spare_03_12 AOI22x1_ASAP7_75t_R + PLACED ( 58839 44865 ) N ;
    - spare_03_13 AOI22x1_ASAP7_75t_R + PLACED ( 59379 44865 ) N ;
    - spare_03_14 OAI22x1_ASAP7_75t_R + PLACED ( 59919 44865 ) N ;
    - spare_03_15 OAI22x1_ASAP7_75t_R + PLACED ( 60459 44865 ) N ;
    - spare_03_16 AOI21x1_ASAP7_75t_R + PLACED ( 60999 44865 ) N ;
    - spare_03_17 OAI21x1_ASAP7_75t_R + PLACED ( 61431 44865 ) N ;
    - spare_03_18 AO22x1_ASAP7_75t_R + PLACED ( 61863 44865 ) N ;
    - spare_03_19 SDFHx1_ASAP7_75t_R + PLACED ( 62349 44865 ) N ;
    - spare_03_20 SDFHx1_ASAP7_75t_R + PLACED ( 63699 44865 ) N ;
    - spare_03_21 TIEHIx1_ASAP7_75t_R + PLACED ( 65049 44865 ) N ;
    - spare_03_22 TIELOx1_ASAP7_75t_R + PLACED ( 65211 44865 ) N ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 12000 8000 ) N ;
    - input2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 12000 52000 ) N ;
    - input3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 38000 28000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40000 14000 ) N ;
    - u_match.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 18000 18000 ) N ;
    - u_match._10_ NAND2xp33_ASAP7_75t_L + PLACED ( 22000 18270 ) N ;
    - u_match._11_ INVx1_ASAP7_75t_L + PLACED ( 24000 12000 ) N ;
    - u_timer.u_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 55000 18000 ) N ;
    - u_timer.tick_reg SDFHx1_ASAP7_75t_L + PLACED ( 58000 19080 ) N ;
    - u_timer._20_ NOR2xp33_ASAP7_75t_L + PLACED ( 62000 12150 ) N ;
    - u_report.count_reg SDFHx1_ASAP7_75t_L + PLACED ( 64000 17010 ) N ;
    - u_report._30_ XOR2xp5_ASAP7_75t_L + PLACED ( 66000 20250 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 70000 10260 ) N ;
    - u_apb_regs.ctrl_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 24000 47250 ) N ;
    - u_apb_regs.ctrl_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 56000 47250 ) N ;
    - u_apb_regs._40_ AND2x2_ASAP7_75t_L + PLACED ( 30000 44010 ) N ;
    - _100_ OAI21xp33_ASAP7_75t_L + PLACED ( 36000 32130 ) N ;
    - _101_ AOI22xp33_ASAP7_75t_L + PLACED ( 35000 40230 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 45000 22140 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 139000 65070 ) N ;
    - u_timer.u_fine_wheel.u_ram fakeram7_64x256 + FIXED ( 100000 8000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 38000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 66000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 72000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 72000 66000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 99000 7000 ) ( 134250 55800 ) ;
END BLOCKAGES
NETS 40 ;
    - spare_00_tie_lo ( spare_00_22 L ) ( spare_00_00 A ) ( spare_00_01 A ) ( spare_00_02 A ) ( spare_00_03 A ) ( spare_00_04 A )
      ( spare_00_05 A ) ( spare_00_06 A ) ( spare_00_07 A ) ( spare_00_08 A ) ( spare_00_09 A ) ( spare_00_10 A )
      ( spare_00_11 A ) ( spare_00_12 A1 ) ( spare_00_12 B1 ) ( spare_00_13 A1 ) ( spare_00_13 B1 ) ( spare_00_14 A1 )
      ( spare_00_14 B1 ) ( spare_00_15 A1 ) ( spare_00_15 B1 ) ( spare_00_16 A1 ) ( spare_00_16 B ) ( spare_00_17 A1 )
      ( spare_00_17 B ) ( spare_00_18 A1 ) ( spare_00_18 B1 ) ( spare_00_19 D ) ( spare_00_20 D ) + USE SIGNAL ;
    - spare_00_tie_hi ( spare_00_21 H ) ( spare_00_04 B ) ( spare_00_05 B ) ( spare_00_06 B ) ( spare_00_07 B ) ( spare_00_08 B )
      ( spare_00_09 B ) ( spare_00_10 B ) ( spare_00_11 B ) ( spare_00_12 A2 ) ( spare_00_12 B2 ) ( spare_00_13 A2 )
      ( spare_00_13 B2 ) ( spare_00_14 A2 ) ( spare_00_14 B2 ) ( spare_00_15 A2 ) ( spare_00_15 B2 ) ( spare_00_16 A2 )
      ( spare_00_17 A2 ) ( spare_00_18 A2 ) ( spare_00_18 B2 ) + USE SIGNAL ;
    - spare_01_tie_lo ( spare_01_22 L ) ( spare_01_00 A ) ( spare_01_01 A ) ( spare_01_02 A ) ( spare_01_03 A ) ( spare_01_04 A )
      ( spare_01_05 A ) ( spare_01_06 A ) ( spare_01_07 A ) ( spare_01_08 A ) ( spare_01_09 A ) ( spare_01_10 A )
      ( spare_01_11 A ) ( spare_01_12 A1 ) ( spare_01_12 B1 ) ( spare_01_13 A1 ) ( spare_01_13 B1 ) ( spare_01_14 A1 )
      ( spare_01_14 B1 ) ( spare_01_15 A1 ) ( spare_01_15 B1 ) ( spare_01_16 A1 ) ( spare_01_16 B ) ( spare_01_17 A1 )
      ( spare_01_17 B ) ( spare_01_18 A1 ) ( spare_01_18 B1 ) ( spare_01_19 D ) ( spare_01_20 D ) + USE SIGNAL ;
    - spare_01_tie_hi ( spare_01_21 H ) ( spare_01_04 B ) ( spare_01_05 B ) ( spare_01_06 B ) ( spare_01_07 B ) ( spare_01_08 B )
      ( spare_01_09 B ) ( spare_01_10 B ) ( spare_01_11 B ) ( spare_01_12 A2 ) ( spare_01_12 B2 ) ( spare_01_13 A2 )
      ( spare_01_13 B2 ) ( spare_01_14 A2 ) ( spare_01_14 B2 ) ( spare_01_15 A2 ) ( spare_01_15 B2 ) ( spare_01_16 A2 )
      ( spare_01_17 A2 ) ( spare_01_18 A2 ) ( spare_01_18 B2 ) + USE SIGNAL ;
    - spare_02_tie_lo ( spare_02_22 L ) ( spare_02_00 A ) ( spare_02_01 A ) ( spare_02_02 A ) ( spare_02_03 A ) ( spare_02_04 A )
      ( spare_02_05 A ) ( spare_02_06 A ) ( spare_02_07 A ) ( spare_02_08 A ) ( spare_02_09 A ) ( spare_02_10 A )
      ( spare_02_11 A ) ( spare_02_12 A1 ) ( spare_02_12 B1 ) ( spare_02_13 A1 ) ( spare_02_13 B1 ) ( spare_02_14 A1 )
      ( spare_02_14 B1 ) ( spare_02_15 A1 ) ( spare_02_15 B1 ) ( spare_02_16 A1 ) ( spare_02_16 B ) ( spare_02_17 A1 )
      ( spare_02_17 B ) ( spare_02_18 A1 ) ( spare_02_18 B1 ) ( spare_02_19 D ) ( spare_02_20 D ) + USE SIGNAL ;
    - spare_02_tie_hi ( spare_02_21 H ) ( spare_02_04 B ) ( spare_02_05 B ) ( spare_02_06 B ) ( spare_02_07 B ) ( spare_02_08 B )
      ( spare_02_09 B ) ( spare_02_10 B ) ( spare_02_11 B ) ( spare_02_12 A2 ) ( spare_02_12 B2 ) ( spare_02_13 A2 )
      ( spare_02_13 B2 ) ( spare_02_14 A2 ) ( spare_02_14 B2 ) ( spare_02_15 A2 ) ( spare_02_15 B2 ) ( spare_02_16 A2 )
      ( spare_02_17 A2 ) ( spare_02_18 A2 ) ( spare_02_18 B2 ) + USE SIGNAL ;
    - spare_03_tie_lo ( spare_03_22 L ) ( spare_03_00 A ) ( spare_03_01 A ) ( spare_03_02 A ) ( spare_03_03 A ) ( spare_03_04 A )
      ( spare_03_05 A ) ( spare_03_06 A ) ( spare_03_07 A ) ( spare_03_08 A ) ( spare_03_09 A ) ( spare_03_10 A )
      ( spare_03_11 A ) ( spare_03_12 A1 ) ( spare_03_12 B1 ) ( spare_03_13 A1 ) ( spare_03_13 B1 ) ( spare_03_14 A1 )
      ( spare_03_14 B1 ) ( spare_03_15 A1 ) ( spare_03_15 B1 ) ( spare_03_16 A1 ) ( spare_03_16 B ) ( spare_03_17 A1 )
      ( spare_03_17 B ) ( spare_03_18 A1 ) ( spare_03_18 B1 ) ( spare_03_19 D ) ( spare_03_20 D ) + USE SIGNAL ;
    - spare_03_tie_hi ( spare_03_21 H ) ( spare_03_04 B ) ( spare_03_05 B ) ( spare_03_06 B ) ( spare_03_07 B ) ( spare_03_08 B )
      ( spare_03_09 B ) ( spare_03_10 B ) ( spare_03_11 B ) ( spare_03_12 A2 ) ( spare_03_12 B2 ) ( spare_03_13 A2 )
      ( spare_03_13 B2 ) ( spare_03_14 A2 ) ( spare_03_14 B2 ) ( spare_03_15 A2 ) ( spare_03_15 B2 ) ( spare_03_16 A2 )
      ( spare_03_17 A2 ) ( spare_03_18 A2 ) ( spare_03_18 B2 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_match.state_reg CLK ) ( u_report.count_reg CLK ) ( spare_00_19 CLK ) ( spare_00_20 CLK ) ( spare_01_19 CLK ) ( spare_01_20 CLK ) ( u_timer.u_clock_gate.u_icg CLK ) + USE CLOCK ;
    - u_timer.gated_clk ( u_timer.u_clock_gate.u_icg GCLK ) ( u_timer.tick_reg CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb_regs.ctrl_reg\[0\] CLK ) ( u_apb_regs.ctrl_reg\[1\] CLK ) ( spare_02_19 CLK ) ( spare_02_20 CLK ) ( spare_03_19 CLK ) ( spare_03_20 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input3 A ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( u_match.state_reg SE ) ( u_timer.tick_reg SE ) ( u_report.count_reg SE ) ( u_apb_regs.ctrl_reg\[0\] SE ) ( u_apb_regs.ctrl_reg\[1\] SE )
      ( spare_00_19 SE ) ( spare_00_20 SE ) ( spare_01_19 SE ) ( spare_01_20 SE ) ( spare_02_19 SE ) ( spare_02_20 SE )
      ( spare_03_19 SE ) ( spare_03_20 SE ) ( u_timer.u_clock_gate.u_icg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - net_input1 ( input1 Y ) ( u_match.state_reg SI ) + USE SIGNAL
      + ROUTED M2 ( 12135 8135 ) ( 18675 * )
      NEW M3 ( 18675 8135 ) ( * 18135 ) ;
    - u_match.state ( u_match.state_reg QN ) ( spare_00_19 SI ) ( u_match._10_ A ) ( u_timer._20_ A ) ( _100_ B ) ( _101_ B1 ) + USE SIGNAL ;
    - spare_00_19_scan_qn ( spare_00_19 QN ) ( spare_00_20 SI ) + USE SIGNAL ;
    - spare_00_20_scan_qn ( spare_00_20 QN ) ( u_timer.tick_reg SI ) + USE SIGNAL ;
    - u_timer.tick ( u_timer.tick_reg QN ) ( spare_01_19 SI ) ( u_timer._20_ B ) ( u_report._30_ A ) ( _100_ A2 ) ( _101_ B2 ) + USE SIGNAL ;
    - spare_01_19_scan_qn ( spare_01_19 QN ) ( spare_01_20 SI ) + USE SIGNAL ;
    - spare_01_20_scan_qn ( spare_01_20 QN ) ( u_report.count_reg SI ) + USE SIGNAL ;
    - u_report.count ( u_report.count_reg QN ) ( scan_out_buffer_0 A ) ( u_match._10_ B ) ( u_report._30_ B ) ( _101_ A2 ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( input2 A ) + USE SIGNAL ;
    - net_input2 ( input2 Y ) ( u_apb_regs.ctrl_reg\[0\] SI ) + USE SIGNAL ;
    - u_apb_regs.ctrl\[0\] ( u_apb_regs.ctrl_reg\[0\] QN ) ( spare_02_19 SI ) ( u_apb_regs._40_ A ) + USE SIGNAL ;
    - spare_02_19_scan_qn ( spare_02_19 QN ) ( spare_02_20 SI ) + USE SIGNAL ;
    - spare_02_20_scan_qn ( spare_02_20 QN ) ( spare_03_19 SI ) + USE SIGNAL ;
    - spare_03_19_scan_qn ( spare_03_19 QN ) ( spare_03_20 SI ) + USE SIGNAL ;
    - spare_03_20_scan_qn ( spare_03_20 QN ) ( u_apb_regs.ctrl_reg\[1\] SI ) + USE SIGNAL ;
    - u_apb_regs.ctrl\[1\] ( u_apb_regs.ctrl_reg\[1\] QN ) ( PIN scan_out[1] ) ( u_apb_regs._40_ B ) + USE SIGNAL ;
    - u_match.n10 ( u_match._10_ Y ) ( u_match._11_ A ) + USE SIGNAL ;
    - u_match.n11 ( u_match._11_ Y ) ( u_match.state_reg D ) + USE SIGNAL ;
    - u_timer.n20 ( u_timer._20_ Y ) ( u_timer.u_clock_gate.u_icg ENA ) ( _102_ A ) + USE SIGNAL ;
    - n102 ( _102_ Y ) ( u_timer.tick_reg D ) + USE SIGNAL ;
    - u_report.n30 ( u_report._30_ Y ) ( _100_ A1 ) + USE SIGNAL ;
    - n100 ( _100_ Y ) ( _101_ A1 ) + USE SIGNAL ;
    - n101 ( _101_ Y ) ( u_report.count_reg D ) + USE SIGNAL ;
    - u_apb_regs.n40 ( u_apb_regs._40_ Y ) ( u_apb_regs.ctrl_reg\[0\] D ) ( u_apb_regs.ctrl_reg\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
