VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uluru_rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;

ROW ROW_0 unithd 10120 10880 N DO 2100 BY 1 STEP 460 0 ;
ROW ROW_210 unithd 10120 582080 N DO 2100 BY 1 STEP 460 0 ;

COMPONENTS 4 ;
    - u_sample_buffer.u_sbuf0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 20000 ) W ;
    - u_context_store.u_ctx0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 500000 580000 ) N ;
    - u_chain_first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600300 10880 ) N ;
    - u_near_macro sky130_fd_sc_hd__buf_1 + PLACED ( 495340 582080 ) N ;
END COMPONENTS

PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 500250 999700 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 600250 300 ) N ;
    - sl_data[0] + NET sl_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 200250 999700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 610370 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 620490 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 630610 300 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 999200 500000 ) N ;
    - srch_valid + NET srch_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -300 -140 ) ( 300 140 ) + PLACED ( 300 500000 ) N ;
END PINS

NETS 7 ;
    - clk ( PIN clk ) ;
    - reg_clk ( PIN reg_clk ) ( u_chain_first CLK ) ;
    - sl_data[0] ( PIN sl_data[0] ) ( u_chain_first D ) ;
    - scan_en ( PIN scan_en ) ( u_chain_first SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_first SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain_first Q )
      + ROUTED met5 ( 605000 20000 ) ( 630610 * ) ;
    - sym_valid ( PIN sym_valid ) ( u_near_macro X ) ;
END NETS

END DESIGN
