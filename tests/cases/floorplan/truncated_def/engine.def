VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hse_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 140000 ) ;
ROW ROW_0 asap7sc7p5t 0 128250 N DO 740 BY 40 STEP 54 270 ;
COMPONENTS 19 ;
- u_ctx.u_line.u_mem fakeram_256x64 + FIXED ( 0 84000 ) FN ;
- u_cdf.u_bank0 fakeram_256x64 + FIXED ( 0 42000 ) FN ;
- u_cdf.u_bank1 fakeram_256x64 + FIXED ( 0 0 ) FN ;
- u_obuf.u_mem fakeram_256x64 + FIXED ( 23280 84000 ) N ;
- u_cdf.u_bank2 fakeram_256x64 + FIXED ( 23280 42000 ) N ;
- u_cdf.u_bank3 fakeram_256x64 + FIXED ( 23280 0 ) N ;
- f0a SDFHx1_ASAP7_75t_R + PLACED ( 2000 130000 ) N ;
- f0b SDFHx1_ASAP7_75t_R + PLACED ( 4000 130000 ) N ;
- f1a SDFHx1_ASAP7_75t_R + PLACED ( 6000 130000 ) N ;
- f1b SDFHx1_ASAP7_75t_R + PLACED ( 8000 130000 ) N ;
- f2a SDFHx1_ASAP7_75t_R + PLACED ( 10000 130000 ) N ;
- f2b SDFHx1_ASAP7_75t_R + PLACED ( 12000 130000 ) N ;
