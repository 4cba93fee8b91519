VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 1 ;
    - via7_8_tiny + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 + ENCLOSURE 22 0 11 28 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 20 ;
    - u_slice_nw tiny_slice + FIXED ( 0 16000 ) N ;
    - u_slice_ne tiny_slice + FIXED ( 12000 16000 ) FN ;
    - u_slice_sw tiny_slice + FIXED ( 0 4000 ) FS ;
    - u_slice_se tiny_slice + FIXED ( 12000 4000 ) S ;
    - u_tracker fakeram7_2048x39 + FIXED ( 30000 9000 ) N ;
    - u_fbus_st1.bus_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 26000 ) N ;
    - u_fbus_st2.bus_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 13500 ) N ;
    - u_fbus_st3.bus_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_spine.u_core_reset.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 13500 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 13500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 24000 13500 ) N ;
    - spare_g0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 15000 13500 ) N ;
    - spare_g0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 15162 13500 ) N ;
    - spare_g0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 15486 13500 ) N ;
    - spare_g0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 15810 13500 ) N ;
    - spare_g0_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 16026 13500 ) N ;
    - spare_g0_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 16458 13500 ) N ;
    - spare_g0_ao22 AO22x1_ASAP7_75t_R + PLACED ( 16890 13500 ) N ;
    - spare_g0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 17376 13500 ) N ;
    - spare_g0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 18726 13500 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 14000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 14500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 15000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 13000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 12500 ) N ;
    - fbus_in[0] + NET fbus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 5000 30000 ) N ;
    - fbus_out[0] + NET fbus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 5000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW M7 0 + SHAPE STRIPE ( 20000 20000 ) via7_8_tiny ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_fbus_st1.bus_out\[0\]$_DFF_P_ CLK ) ( u_fbus_st2.bus_out\[0\]$_DFF_P_ CLK ) ( u_fbus_st3.bus_out\[0\]$_DFF_P_ CLK ) ( spare_g0_flop_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice_nw scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice_sw scan_in[0] ) + USE SIGNAL ;
    - nw_out ( u_slice_nw scan_out[0] ) ( u_slice_ne scan_in[0] ) + USE SIGNAL ;
    - sw_out ( u_slice_sw scan_out[0] ) ( u_slice_se scan_in[0] ) + USE SIGNAL ;
    - ne_out ( u_slice_ne scan_out[0] ) ( u_fbus_st1.bus_out\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - fbus_in[0] ( PIN fbus_in[0] ) ( u_fbus_st1.bus_out\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - stage1 ( u_fbus_st1.bus_out\[0\]$_DFF_P_ QN ) ( u_fbus_st2.bus_out\[0\]$_DFF_P_ D ) ( u_fbus_st2.bus_out\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - stage2 ( u_fbus_st2.bus_out\[0\]$_DFF_P_ QN ) ( u_fbus_st3.bus_out\[0\]$_DFF_P_ D ) ( u_fbus_st3.bus_out\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - stage3 ( u_fbus_st3.bus_out\[0\]$_DFF_P_ QN ) ( u_buffer A ) ( PIN fbus_out[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice_se scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_g0_lo ( spare_g0_tielo L ) ( spare_g0_nand2_0 A ) ( spare_g0_nand2_0 B ) ( spare_g0_inv_0 A ) ( spare_g0_aoi21 A1 ) ( spare_g0_aoi21 A2 ) ( spare_g0_aoi21 B ) ( spare_g0_ao22 A1 ) ( spare_g0_ao22 A2 ) ( spare_g0_ao22 B1 ) ( spare_g0_ao22 B2 ) ( spare_g0_flop_0 D ) ( spare_g0_flop_0 SE ) ( spare_g0_flop_0 SI ) + USE SIGNAL ;
    - spare_g0_hi ( spare_g0_tiehi H ) ( spare_g0_nor2_0 A ) ( spare_g0_nor2_0 B ) ( spare_g0_oai21 A1 ) ( spare_g0_oai21 A2 ) ( spare_g0_oai21 B ) + USE SIGNAL ;
END NETS
END DESIGN
