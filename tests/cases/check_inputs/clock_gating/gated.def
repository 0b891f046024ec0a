VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gating_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_stage_a.u_gate.u_cell ICGx4_ASAP7_75t_R + PLACED ( 3000 2430 ) FS ;
    - u_stage_a.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2700 ) N ;
    - u_stage_a.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
    - u_stage_a.data\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2700 ) N ;
    - u_stage_a.data\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2700 ) N ;
    - u_stage_a.data\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 5000 2700 ) N ;
    - u_stage_b.u_gate.u_cell ICGx4_ASAP7_75t_R + PLACED ( 7000 2430 ) FS ;
    - clock_leaf_b BUFx2_ASAP7_75t_R + PLACED ( 8000 2970 ) FS ;
    - u_stage_b.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
    - u_stage_b.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 8000 3240 ) N ;
    - u_stage_b.data\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 3240 ) N ;
    - u_stage_b.data\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 3240 ) N ;
    - u_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 2160 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -9 ) ( 36 9 )
        + PLACED ( 0 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - enable\[0\] + NET enable\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - enable\[1\] + NET enable\[1\] + DIRECTION INPUT + USE SIGNAL ;
    - sync_out + NET sync_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M4 ( 0 10000 ) ( 5000 * )
      NEW M3 ( 5000 10000 ) ( * 2160 )
      NEW M3 ( 5000 2160 ) VIA23 ;
    - clk_root ( clock_root Y ) ( u_stage_a.u_gate.u_cell CLK ) ( u_stage_b.u_gate.u_cell CLK )
      ( u_sync.first_stage$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_a ( u_stage_a.u_gate.u_cell GCLK ) ( u_stage_a.data\[0\]$_DFF_P_ CLK ) ( u_stage_a.data\[1\]$_DFF_P_ CLK )
      ( u_stage_a.data\[2\]$_DFF_P_ CLK ) ( u_stage_a.data\[3\]$_DFF_P_ CLK ) ( u_stage_a.data\[4\]$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_b ( u_stage_b.u_gate.u_cell GCLK ) ( clock_leaf_b A ) + USE CLOCK ;
    - gated_b_leaf ( clock_leaf_b Y ) ( u_stage_b.data\[0\]$_DFF_P_ CLK ) ( u_stage_b.data\[1\]$_DFF_P_ CLK )
      ( u_stage_b.data\[2\]$_DFF_P_ CLK ) ( u_stage_b.data\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable\[0\] ( PIN enable\[0\] ) ( u_stage_a.u_gate.u_cell ENA ) + USE SIGNAL ;
    - enable\[1\] ( PIN enable\[1\] ) ( u_stage_b.u_gate.u_cell ENA ) + USE SIGNAL ;
END NETS
END DESIGN
