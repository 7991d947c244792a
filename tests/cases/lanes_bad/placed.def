# Sample-link capture flops with sl_data[3] behind four delay cells, for the lane skew check's own test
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
COMPONENTS 32 ;
    - clock_invert sky130_fd_sc_hd__clkinv_1 + PLACED ( 19780 24480 ) FS ;
    - data0_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 19780 32640 ) N ;
    - data1_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 32660 32640 ) N ;
    - data2_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 31280 32640 ) N ;
    - data3_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 8740 35360 ) FS ;
    - data3_delay_cell0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 10120 32640 ) N ;
    - data3_delay_cell1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 11040 35360 ) FS ;
    - data3_delay_cell2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 14720 35360 ) FS ;
    - data3_delay_cell3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 18400 35360 ) FS ;
    - data4_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 30820 38080 ) N ;
    - data5_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 29900 21760 ) N ;
    - data6_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 31280 21760 ) N ;
    - data7_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 18860 21760 ) N ;
    - fall_data0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 29920 ) FS ;
    - fall_data1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 29920 ) FS ;
    - fall_data2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 38080 ) N ;
    - fall_data3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 32640 ) N ;
    - fall_data4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 35360 ) FS ;
    - fall_data5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 24480 ) FS ;
    - fall_data6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32660 21760 ) N ;
    - fall_data7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 24480 ) FS ;
    - fall_frame sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21620 21760 ) N ;
    - frame_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 20240 21760 ) N ;
    - rise_data0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 27200 ) N ;
    - rise_data1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 32640 ) N ;
    - rise_data2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 35360 ) FS ;
    - rise_data3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 38080 ) N ;
    - rise_data4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 31280 40800 ) FS ;
    - rise_data5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 16320 ) N ;
    - rise_data6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32660 19040 ) FS ;
    - rise_data7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 16320 ) N ;
    - rise_frame sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21620 19040 ) FS ;
END COMPONENTS
PINS 10 ;
    - sl_clk + NET sl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 23460 ) N ;
    - sl_data[0] + NET sl_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 24820 ) N ;
    - sl_data[1] + NET sl_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 26180 ) N ;
    - sl_data[2] + NET sl_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 28900 ) N ;
    - sl_data[3] + NET sl_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 32980 ) N ;
    - sl_data[4] + NET sl_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 30260 ) N ;
    - sl_data[5] + NET sl_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 31620 ) N ;
    - sl_data[6] + NET sl_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 27540 ) N ;
    - sl_data[7] + NET sl_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 34340 ) N ;
    - sl_frame + NET sl_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 35700 ) N ;
END PINS
NETS 24 ;
    - data0_in ( rise_data0 D ) ( fall_data0 D ) ( data0_buffer X ) + USE SIGNAL ;
    - data1_in ( rise_data1 D ) ( fall_data1 D ) ( data1_buffer X ) + USE SIGNAL ;
    - data2_in ( rise_data2 D ) ( fall_data2 D ) ( data2_buffer X ) + USE SIGNAL ;
    - data3_delay0 ( data3_delay_cell1 A ) ( data3_delay_cell0 X ) + USE SIGNAL ;
    - data3_delay1 ( data3_delay_cell2 A ) ( data3_delay_cell1 X ) + USE SIGNAL ;
    - data3_delay2 ( data3_delay_cell3 A ) ( data3_delay_cell2 X ) + USE SIGNAL ;
    - data3_delay3 ( rise_data3 D ) ( fall_data3 D ) ( data3_delay_cell3 X ) + USE SIGNAL ;
    - data3_in ( data3_delay_cell0 A ) ( data3_buffer X ) + USE SIGNAL ;
    - data4_in ( rise_data4 D ) ( fall_data4 D ) ( data4_buffer X ) + USE SIGNAL ;
    - data5_in ( rise_data5 D ) ( fall_data5 D ) ( data5_buffer X ) + USE SIGNAL ;
    - data6_in ( rise_data6 D ) ( fall_data6 D ) ( data6_buffer X ) + USE SIGNAL ;
    - data7_in ( rise_data7 D ) ( fall_data7 D ) ( data7_buffer X ) + USE SIGNAL ;
    - frame_in ( rise_frame D ) ( frame_buffer X ) ( fall_frame D ) + USE SIGNAL ;
    - sl_clk ( PIN sl_clk ) ( rise_frame CLK ) ( rise_data7 CLK ) ( rise_data6 CLK ) ( rise_data5 CLK ) ( rise_data4 CLK ) ( rise_data3 CLK )
      ( rise_data2 CLK ) ( rise_data1 CLK ) ( rise_data0 CLK ) ( clock_invert A ) + USE SIGNAL ;
    - sl_clk_n ( fall_frame CLK ) ( fall_data7 CLK ) ( fall_data6 CLK ) ( fall_data5 CLK ) ( fall_data4 CLK ) ( fall_data3 CLK ) ( fall_data2 CLK )
      ( fall_data1 CLK ) ( fall_data0 CLK ) ( clock_invert Y ) + USE SIGNAL ;
    - sl_data[0] ( PIN sl_data[0] ) ( data0_buffer A ) + USE SIGNAL ;
    - sl_data[1] ( PIN sl_data[1] ) ( data1_buffer A ) + USE SIGNAL ;
    - sl_data[2] ( PIN sl_data[2] ) ( data2_buffer A ) + USE SIGNAL ;
    - sl_data[3] ( PIN sl_data[3] ) ( data3_buffer A ) + USE SIGNAL ;
    - sl_data[4] ( PIN sl_data[4] ) ( data4_buffer A ) + USE SIGNAL ;
    - sl_data[5] ( PIN sl_data[5] ) ( data5_buffer A ) + USE SIGNAL ;
    - sl_data[6] ( PIN sl_data[6] ) ( data6_buffer A ) + USE SIGNAL ;
    - sl_data[7] ( PIN sl_data[7] ) ( data7_buffer A ) + USE SIGNAL ;
    - sl_frame ( PIN sl_frame ) ( frame_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
