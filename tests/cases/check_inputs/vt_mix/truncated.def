VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 10 ;
    - u_lane.add_0 FAx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_lane.add_1 FAx1_ASAP7_75t_SL + PLACED ( 3160 2160 ) N ;
    - u_lane.mux_0 AO22x1_ASAP7_75t_R + PLACED ( 4160 2160 ) N ;
    - u_lane.mux_1 AO22x1_ASAP7_75t_L + PLACED ( 5160 2160 ) N ;
    - u_lane.nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6160 2160 ) N ;
    - u_lane.inv_0 INVx1_ASAP7_75t_R + PLACED ( 7160 2160 ) N ;
