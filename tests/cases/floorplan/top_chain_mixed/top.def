VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kimberley_hse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 160000 ) ;
COMPONENTS 9 ;
- g_engine\[0\].u_engine hse_engine + FIXED ( 3000 3000 ) N ;
- u_dist.edge_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4000 150000 ) N ;
- u_ring.t9 SDFHx1_ASAP7_75t_R + PLACED ( 2000 152000 ) N ;
- t4 SDFHx1_ASAP7_75t_R + PLACED ( 10000 150000 ) N ;
- t5 SDFHx1_ASAP7_75t_R + PLACED ( 12000 150000 ) N ;
- t6 SDFHx1_ASAP7_75t_R + PLACED ( 14000 150000 ) N ;
- t7 SDFHx1_ASAP7_75t_R + PLACED ( 16000 150000 ) N ;
- t8 SDFHx1_ASAP7_75t_R + PLACED ( 18000 150000 ) N ;
- buf_scan BUFx2_ASAP7_75t_R + PLACED ( 20000 150000 ) N ;
END COMPONENTS
PINS 27 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 1000 160000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 2000 160000 ) N ;
- mi_valid + NET mi_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 3000 160000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 4000 160000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 5000 160000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 6000 160000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 7000 160000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 8000 160000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 9000 160000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 10000 160000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 11000 160000 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 12000 160000 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 13000 160000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 14000 160000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 15000 160000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 16000 160000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 17000 160000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 18000 160000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 19000 160000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 20000 160000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 21000 160000 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 22000 160000 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 23000 160000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 150000 ) N ;
- ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 149000 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 148000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 25000 80000 ) N ;
END PINS
NETS 25 ;
- clk ( PIN clk ) ( u_dist.edge_clock_gate CLK ) ( t4 CLK ) ( t5 CLK ) ( t6 CLK ) ( t7 CLK ) + USE CLOCK ;
- engine_clk ( u_dist.edge_clock_gate GCLK ) ( g_engine\[0\].u_engine clk ) + USE CLOCK ;
- ring_clk ( PIN ring_clk ) ( u_ring.t9 CLK ) ( t8 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_dist.edge_clock_gate SE ) ( g_engine\[0\].u_engine scan_en ) ( t4 SE ) ( t5 SE ) ( t6 SE ) ( t7 SE ) ( t8 SE ) ( u_ring.t9 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( g_engine\[0\].u_engine scan_in[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( g_engine\[0\].u_engine scan_in[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( buf_scan A ) + USE SIGNAL ;
- scan_in_buffered[2] ( buf_scan Y ) ( g_engine\[0\].u_engine scan_in[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( g_engine\[0\].u_engine scan_in[3] ) + USE SIGNAL ;
- scan_out[0] ( g_engine\[0\].u_engine scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_out[1] ( g_engine\[0\].u_engine scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_out[2] ( g_engine\[0\].u_engine scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_out[3] ( g_engine\[0\].u_engine scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( t4 SI ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( t5 SI ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( t6 SI ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( t7 SI ) + USE SIGNAL ;
- scan_in[8] ( PIN scan_in[8] ) ( t8 SI ) + USE SIGNAL ;
- scan_in[9] ( PIN scan_in[9] ) ( u_ring.t9 SI ) + USE SIGNAL ;
- scan_out[4] ( t4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_out[5] ( t5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_out[6] ( t6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_out[7] ( t7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
- scan_out[8] ( t8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
- scan_out[9] ( u_ring.t9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
- mi_valid ( PIN mi_valid ) ( t4 D ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 160000 ) ;
END SPECIALNETS
END DESIGN
