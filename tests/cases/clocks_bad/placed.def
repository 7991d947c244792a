# Clock trees over every limit (eight delay cells to one clk flop, six to the sl_clk flop), for the clock check's own test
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
COMPONENTS 18 ;
    - core_delay_cell0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 23460 32640 ) N ;
    - core_delay_cell1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 24380 24480 ) FS ;
    - core_delay_cell2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 24380 29920 ) FS ;
    - core_delay_cell3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 27140 32640 ) N ;
    - core_delay_cell4 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 30360 24480 ) FS ;
    - core_delay_cell5 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 30820 32640 ) N ;
    - core_delay_cell6 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 34500 32640 ) N ;
    - core_delay_cell7 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 38180 32640 ) N ;
    - core_far sky130_fd_sc_hd__dfxtp_1 + PLACED ( 37260 27200 ) N ;
    - core_near sky130_fd_sc_hd__dfxtp_1 + PLACED ( 27140 27200 ) N ;
    - link_delay_cell0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 8740 27200 ) N ;
    - link_delay_cell1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 12420 27200 ) N ;
    - link_delay_cell2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 16100 27200 ) N ;
    - link_delay_cell3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 18860 24480 ) FS ;
    - link_delay_cell4 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 19780 27200 ) N ;
    - link_delay_cell5 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 23460 27200 ) N ;
    - link_far sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28060 29920 ) FS ;
    - register_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35420 29920 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 27540 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 30260 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 31620 ) N ;
    - sl_clk + NET sl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 28900 ) N ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) ( core_near CLK ) ( core_delay_cell0 A ) + USE SIGNAL ;
    - core_delay0 ( core_delay_cell1 A ) ( core_delay_cell0 X ) + USE SIGNAL ;
    - core_delay1 ( core_delay_cell2 A ) ( core_delay_cell1 X ) + USE SIGNAL ;
    - core_delay2 ( core_delay_cell3 A ) ( core_delay_cell2 X ) + USE SIGNAL ;
    - core_delay3 ( core_delay_cell4 A ) ( core_delay_cell3 X ) + USE SIGNAL ;
    - core_delay4 ( core_delay_cell5 A ) ( core_delay_cell4 X ) + USE SIGNAL ;
    - core_delay5 ( core_delay_cell6 A ) ( core_delay_cell5 X ) + USE SIGNAL ;
    - core_delay6 ( core_delay_cell7 A ) ( core_delay_cell6 X ) + USE SIGNAL ;
    - core_delay7 ( core_far CLK ) ( core_delay_cell7 X ) + USE SIGNAL ;
    - d ( PIN d ) ( register_flop D ) ( link_far D ) ( core_near D ) ( core_far D ) + USE SIGNAL ;
    - link_delay0 ( link_delay_cell1 A ) ( link_delay_cell0 X ) + USE SIGNAL ;
    - link_delay1 ( link_delay_cell2 A ) ( link_delay_cell1 X ) + USE SIGNAL ;
    - link_delay2 ( link_delay_cell3 A ) ( link_delay_cell2 X ) + USE SIGNAL ;
    - link_delay3 ( link_delay_cell4 A ) ( link_delay_cell3 X ) + USE SIGNAL ;
    - link_delay4 ( link_delay_cell5 A ) ( link_delay_cell4 X ) + USE SIGNAL ;
    - link_delay5 ( link_far CLK ) ( link_delay_cell5 X ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( register_flop CLK ) + USE SIGNAL ;
    - sl_clk ( PIN sl_clk ) ( link_delay_cell0 A ) + USE SIGNAL ;
END NETS
END DESIGN
