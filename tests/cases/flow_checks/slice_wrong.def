VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN depth_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 110160 ) ;

ROW core_bottom asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW core_top asap7sc7p5t 1080 108810 FS DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- banks[0].bank.macro fakeregfile_64x64 + FIXED ( 20000 20000 ) N ;
- banks[1].bank.macro fakeregfile_64x64 + FIXED ( 20000 50000 ) N ;
- banks[2].bank.macro fakeregfile_64x64 + FIXED ( 40000 20000 ) FN ;
- banks[3].bank.macro fakeregfile_64x64 + FIXED ( 60000 50000 ) N ;
- store.macro fakeram7_64x256 + FIXED ( 50000 5000 ) N ;
- first SDFHx1_ASAP7_75t_SL + PLACED ( 80000 80000 ) N ;
- second SDFHx1_ASAP7_75t_SL + PLACED ( 81080 80000 ) N ;
- stray SDFHx1_ASAP7_75t_R + PLACED ( 82160 80000 ) N ;
- gate0 NAND2xp5_ASAP7_75t_SL + PLACED ( 80000 80270 ) FS ;
- gate1 INVx1_ASAP7_75t_SL + PLACED ( 81000 80270 ) FS ;
- gate2 INVx1_ASAP7_75t_L + PLACED ( 82000 80270 ) FS ;
- near INVx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 110112 90000 ) N ;
- cmd_take[0] + NET cmd_take[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 10000 48 ) N ;
- reload_valid + NET reload_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 20000 110112 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 -48 ) ( 12 48 ) + PLACED ( 30000 110112 ) N ;
- spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 40000 110112 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 95000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 96000 ) N ;
END PINS

NETS 7 ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) ( stray CLK ) ;
- cmd_take[0] ( PIN cmd_take[0] ) ( gate0 A ) ;
- reload_valid ( PIN reload_valid ) ( gate0 B ) ;
- result_valid ( PIN result_valid ) ( gate1 Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
- chain ( first QN ) ( second SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS

END DESIGN
