VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- u_input BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_register DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_memory fakeram7_256x32 + FIXED ( 8000 2000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1200 ) E ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1400 ) E ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 1400 ) W ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( u_register CLK ) + USE CLOCK
  + ROUTED M2 ( 0 1200 ) ( 3400 * ) ;
- d ( PIN d ) ( u_input A )
  + ROUTED M2 ( 0 1400 ) ( 1200 * ) ;
- data ( u_input Y ) ( u_register D ) ;
- q ( u_register QN ) ( PIN q )
  + ROUTED M2 ( 3800 1400 ) ( 20000 * ) ;
END NETS
END DESIGN
