VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1350 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1620 FS DO 50 BY 1 STEP 54 0 ;
TRACKS X 60 DO 67 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 34 STEP 64 LAYER M6 ;
COMPONENTS 7 ;
    - first0 SDFHx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - last0 SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - first1 SDFHx1_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
    - last1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - repeater BUFx2_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - filler FILLERxp5_ASAP7_75t_R + PLACED ( 1890 810 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 540 0 ) N ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 900 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1260 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1620 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1980 0 ) N ;
    - hit_valid + NET last_q0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 2340 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 2700 0 ) N ;
    - scan_out[1] + NET last_q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 3060 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 400 ) ( 3240 1180 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M6 48 + SHAPE STRIPE ( 0 1600 ) ( 3240 1600 ) ;
    - VSS ( * VSS )
      + ROUTED M6 48 + SHAPE STRIPE ( 0 1800 ) ( 3240 1800 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( gate CLK ) + USE CLOCK ;
    - gated_clk ( gate GCLK ) ( first0 CLK ) ( last0 CLK ) ( first1 CLK ) ( last1 CLK ) + USE CLOCK ;
    - key_valid ( PIN key_valid ) ( gate ENA ) ( first0 D ) ( first1 D ) ;
    - scan_en ( PIN scan_en ) ( gate SE ) ( first0 SE ) ( last0 SE ) ( first1 SE ) ( last1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( first1 SI ) ;
    - first_q0 ( first0 QN ) ( last0 SI ) ( last0 D ) ;
    - first_q1 ( first1 QN ) ( last1 SI ) ( last1 D ) ;
    - last_q0 ( last0 QN ) ( repeater A ) ( PIN hit_valid ) ;
    - scan_out[0] ( repeater Y ) ( PIN scan_out[0] ) ;
    - last_q1 ( last1 QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
