VERSION 5.8 ;
DESIGN rtr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 98000 ) ;
COMPONENTS 4 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - u_d TAPCELL_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -24 ) ( 48 24 )
        + PLACED ( 0 5000 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -96 ) ( 24 0 )
        + PLACED ( 30000 98000 ) N ;
END PINS
END DESIGN
