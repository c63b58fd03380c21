VERSION 5.8 ;
DESIGN fkns ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 228690 ) ;
COMPONENTS 6 ;
- u_part0 fkns_part + FIXED ( 101952 14592 ) N ;
- u_part1 fkns_part + FIXED ( 311952 14592 ) N ;
- u_part2 fkns_part + FIXED ( 521952 14592 ) N ;
- u_part3 fkns_part + FIXED ( 731952 14592 ) N ;
- u_profile.u_highway.u_macro fakeram7_256x256 + FIXED ( 7884 130080 ) FN ;
- u_profile.u_subsea.u_macro fakeram7_256x256 + FIXED ( 53134 130080 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 )
  + PLACED ( 400000 0 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 )
  + PLACED ( 402000 5000 ) N ;
- out_valid + NET out_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 )
  + PLACED ( 400000 228690 ) N ;
- psel + NET psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -20 -20 ) ( 20 20 )
  + PLACED ( 0 100000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 2000 ) ( 800000 * )
  NEW M9 1600 + SHAPE STRIPE ( 1000 0 ) ( * 228690 ) + USE POWER ;
- VSS ( * VSS ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 5000 ) ( 800000 * )
  NEW M9 1600 + SHAPE STRIPE ( 4000 0 ) ( * 228690 ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
