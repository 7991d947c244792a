# Four flops on an ungated clock, for the power check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uluru_rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 8160 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5060 10880 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5060 13600 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5060 16320 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5060 19040 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5060 21760 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5060 24480 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5060 27200 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5060 29920 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5060 32640 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5060 35360 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5060 38080 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5060 40800 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5060 43520 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 5060 46240 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 5060 48960 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 5060 51680 FS DO 108 BY 1 STEP 460 0 ;
TRACKS X 230 DO 130 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 176 STEP 340 LAYER li1 ;
TRACKS X 170 DO 176 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 176 STEP 340 LAYER met1 ;
TRACKS X 230 DO 130 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 130 STEP 460 LAYER met2 ;
TRACKS X 340 DO 88 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 88 STEP 680 LAYER met3 ;
TRACKS X 460 DO 65 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 65 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 17 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 17 STEP 3400 LAYER met5 ;
COMPONENTS 4 ;
    - flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25760 21760 ) N ;
    - flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 26220 27200 ) N ;
    - flop2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 26220 29920 ) FS ;
    - flop3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 26220 24480 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 35700 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 28900 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 31620 ) N ;
    - d[2] + NET d[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 26180 ) N ;
    - d[3] + NET d[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 32980 ) N ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 27540 ) N ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 34340 ) N ;
    - q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 24820 ) N ;
    - q[3] + NET q[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 30260 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop3 CLK ) ( flop2 CLK ) ( flop1 CLK ) ( flop0 CLK ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( flop0 D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( flop1 D ) + USE SIGNAL ;
    - d[2] ( PIN d[2] ) ( flop2 D ) + USE SIGNAL ;
    - d[3] ( PIN d[3] ) ( flop3 D ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( flop0 Q ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( flop1 Q ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) ( flop2 Q ) + USE SIGNAL ;
    - q[3] ( PIN q[3] ) ( flop3 Q ) + USE SIGNAL ;
END NETS
END DESIGN
