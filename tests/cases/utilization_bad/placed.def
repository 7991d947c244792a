# A 100 um block holding three cells, far under the outline's utilization, for the utilization check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uluru_rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

ROW ROW_0 unithd 5060 5440 N DO 195 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 5060 92480 N DO 195 BY 1 STEP 460 0 ;

COMPONENTS 3 ;
    - tap_left sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5060 5440 ) N ;
    - flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 5440 ) N ;
    - filler sky130_fd_sc_hd__fill_8 + PLACED ( 40020 92480 ) N ;
END COMPONENTS

END DESIGN
