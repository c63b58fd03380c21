VERSION 5.8 ;
DESIGN fkns ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - spare_00_buf0 BUFx3_ASAP7_75t_R + FIXED ( 2000 1080 ) N ;
    - spare_00_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 3000 1080 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_00_low0 ( spare_00_tie0 L ) ( spare_00_buf0 A ) + USE SIGNAL ;
    - eco_gate_in ( u_logic Y ) ( spare_00_inv0 A ) + USE SIGNAL ;
    - eco_gate_out ( spare_00_inv0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
