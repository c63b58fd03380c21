# ------------------------------------------------------------------------------
# fkns.def   Small top with four partitions in plain and mirrored orientations
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fkns ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
COMPONENTS 6 ;
    - _101_ BUFx2_ASAP7_75t_R + PLACED ( 49000 26000 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 89000 1000 ) FS ;
    - u_part0 fkns_part + FIXED ( 2000 5000 ) N ;
    - u_part1 fkns_part + FIXED ( 24000 5000 ) FN ;
    - u_part2 fkns_part
      + FIXED ( 46000 5000 ) S ;
    - u_part3 fkns_part + FIXED ( 68000 5000 ) FS ;
END COMPONENTS
END DESIGN
