VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buffer/u_bank0/u_low fakeregfile_64x64 + FIXED ( 2000 1000 ) E ;
    - u_core/f_0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - u_core/f_1 SDFHx1_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
    - u_core/g_0 INVx1_ASAP7_75t_L + PLACED ( 34000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 20012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + PLACED ( 0 20012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 0 12 )
        + PLACED ( 40000 20012 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 0 12 )
        + PLACED ( 40000 24012 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_core/f_0 CLK ) ( u_core/f_1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core/f_0 SI ) ;
    - n_0 ( u_core/f_0 QN ) ( u_core/g_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core/f_1 QN ) ;
    - ring_in_valid ( PIN ring_in_valid ) ( u_core/f_1 SI )
      + ROUTED M7 ( 38000 24012 ) ( 39000 * ) ;
END NETS
END DESIGN
