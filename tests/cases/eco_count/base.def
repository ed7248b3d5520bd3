VERSION 5.8 ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 13 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - u_d AND2x2_ASAP7_75t_L + PLACED ( 972 0 ) N ;
    - u_e INVx2_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - u_f NOR2x1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_g OR2x2_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - u_h BUFx4_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - u_i XOR2x1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
    - u_j DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - FILLER_0_40 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
    - FILLER_1_80 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 270 ) FS ;
END COMPONENTS
END DESIGN
