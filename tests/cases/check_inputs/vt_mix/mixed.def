VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u_lane.add_0 FAx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_lane.add_1 FAx1_ASAP7_75t_SL + PLACED ( 3160 2160 ) N ;
    - u_lane.mux_0 AO22x1_ASAP7_75t_R + PLACED ( 4160 2160 ) N ;
    - u_lane.mux_1 AO22x1_ASAP7_75t_L + PLACED ( 5160 2160 ) N ;
    - u_lane.nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6160 2160 ) N ;
    - u_lane.inv_0 INVx1_ASAP7_75t_R + PLACED ( 7160 2160 ) N ;
    - u_lane.inv_1 INVx2_ASAP7_75t_SL + PLACED ( 8160 2160 ) N ;
    - u_lane.buf_0 BUFx2_ASAP7_75t_L + PLACED ( 9160 2160 ) N ;
    - u_lane.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10160 2160 ) N ;
    - u_lane.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11160 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 12160 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 13160 2160 ) N ;
    - FILLER_0_2 DECAPx4_ASAP7_75t_R + PLACED ( 14160 2160 ) N ;
    - u_cache_bank0.u_ram fakeram_256x128 + PLACED ( 15160 2160 ) N ;
END COMPONENTS
END DESIGN
