VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hse_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104112 97200 ) ;
ROW ROW_0 asap7sc7p5t 0 86400 N DO 1928 BY 40 STEP 54 270 ;
COMPONENTS 19 ;
- u_cdf.u_bank0 fakeram_256x64 + FIXED ( 0 44000 ) FN ;
- u_cdf.u_bank1 fakeram_256x64 + FIXED ( 0 0 ) FN ;
- u_cdf.u_bank2 fakeram_256x64 + FIXED ( 40000 44000 ) N ;
- u_cdf.u_bank3 fakeram_256x64 + FIXED ( 40000 0 ) FN ;
- u_ctx.u_line.u_mem fakeram_256x64 + FIXED ( 87000 44000 ) N ;
- u_obuf.u_mem fakeram_256x64 + FIXED ( 87000 0 ) N ;
- f0a SDFHx1_ASAP7_75t_R + PLACED ( 2000 90000 ) N ;
- f0b SDFHx1_ASAP7_75t_R + PLACED ( 4000 90000 ) N ;
- f1a SDFHx1_ASAP7_75t_R + PLACED ( 6000 90000 ) N ;
- f1b SDFHx1_ASAP7_75t_R + PLACED ( 8000 90000 ) N ;
- f2a SDFHx1_ASAP7_75t_R + PLACED ( 10000 90000 ) N ;
- f2b SDFHx1_ASAP7_75t_R + PLACED ( 12000 90000 ) N ;
- f3a SDFHx1_ASAP7_75t_R + PLACED ( 14000 90000 ) N ;
- f3b SDFHx1_ASAP7_75t_R + PLACED ( 16000 90000 ) N ;
- inv0 INVx1_ASAP7_75t_R + PLACED ( 18000 90000 ) N ;
- buf_clk BUFx4_ASAP7_75t_R + PLACED ( 20000 90000 ) N ;
- icg ICGx1_ASAP7_75t_R + PLACED ( 22000 90000 ) N ;
- buf_out BUFx2_ASAP7_75t_SL + PLACED ( 24000 90000 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 90000 ) N ;
END COMPONENTS
PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 1000 97200 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 2000 97200 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 3000 97200 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 4000 97200 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 5000 97200 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 6000 97200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 7000 97200 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 8000 97200 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 9000 97200 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 10000 97200 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M7 ( -500 -500 ) ( 500 500 ) + FIXED ( 20000 0 ) N ;
END PINS
NETS 17 ;
- clk ( PIN clk ) ( buf_clk A ) + USE CLOCK ;
- clk_buf ( buf_clk Y ) ( f0a CLK ) ( f0b CLK ) ( f1a CLK ) ( f1b CLK ) ( f2a CLK ) ( f2b CLK ) ( icg CLK ) ( u_cdf.u_bank0 clk ) + USE CLOCK ;
- clk_gated ( icg GCLK ) ( f3a CLK ) ( f3b CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( icg SE ) ( f0a SE ) ( f0b SE ) ( f1a SE ) ( f1b SE ) ( f2a SE ) ( f2b SE ) ( f3a SE ) ( f3b SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( f0a SI ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( f1a SI ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( f2a SI ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( f3a SI ) + USE SIGNAL ;
- n0a ( f0a QN ) ( inv0 A ) ( f1a D ) + USE SIGNAL ;
- n0i ( inv0 Y ) ( f0b SI ) + USE SIGNAL ;
- n1a ( f1a QN ) ( f1b SI ) + USE SIGNAL
  + ROUTED M2 ( 6000 90100 ) ( 8000 * ) ;
- n2a ( f2a QN ) ( f2b SI ) + USE SIGNAL ;
- n3a ( f3a QN ) ( f3b SI ) ( buf_out A ) + USE SIGNAL ;
- scan_out[0] ( f0b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_out[1] ( f1b QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_out[2] ( f2b QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_out[3] ( f3b QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 1000 + SHAPE STRIPE ( 20000 0 ) ( 20000 97200 ) ;
END SPECIALNETS
END DESIGN
