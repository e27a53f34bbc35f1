VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plaice_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;

COMPONENTS 3 ;
- u_llr.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 100800 200340 ) W ;
- u_load.count_reg sg13g2_sdfrbpq_1 + PLACED ( 96000 196560 ) N ;
- u_drain.word_reg sg13g2_sdfrbpq_1 + PLACED ( 500160 98280 ) N ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 300000 ) N ;
- ld_start + NET ld_start + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 500160 600000 ) N ;
- dr_valid + NET dr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 600000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 300000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 310080 0 ) N ;
END PINS

NETS 5 ;
- core_clk ( PIN core_clk ) ( u_load.count_reg CLK ) ( u_drain.word_reg CLK ) ;
- ld_start ( PIN ld_start ) ( u_load.count_reg D ) ;
- dr_valid ( PIN dr_valid ) ( u_drain.word_reg Q ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_load.count_reg SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
