VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44320 44320 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 41890 N DO 740 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - u_bank fakeram_256x64 + PLACED ( 20000 1000 ) S ;
    - u_inverter INVx1_ASAP7_75t_R ;
END COMPONENTS

PINS 4 ;
    - img_in_data[0] + NET img_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44308 20000 ) N ;
    - hist_tdata[0] + NET hist_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 12 ) N ;
    - echo_tvalid + NET echo_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 30000 44300 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -800 -800 ) ( 800 800 ) + PLACED ( 22160 22160 ) N ;
END PINS

NETS 3 ;
    - img_in_data[0] ( PIN img_in_data[0] ) ( u_inverter A ) ;
    - hist_tdata[0] ( PIN hist_tdata[0] ) ;
    - echo_tvalid ( PIN echo_tvalid ) ( u_inverter Y ) + ROUTED M8 ( 30000 44300 ) ( 30000 30000 ) ;
END NETS

END DESIGN
