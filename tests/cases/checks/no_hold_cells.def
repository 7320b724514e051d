VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - in_data_0 SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + PLACED ( 0 5012 ) N ;
    - cr_data[0] + NET cr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 2012 0 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 12012 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( in_data_0 CLK ) + USE SIGNAL ;
    - cr_data[0] ( PIN cr_data[0] ) ( input1 A ) + USE SIGNAL ;
    - in_data_d ( input1 Y ) ( in_data_0 D ) + USE SIGNAL ;
    - in_data_q ( in_data_0 QN ) ( output1 A ) + USE SIGNAL ;
    - dec_data[0] ( output1 Y ) ( PIN dec_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
