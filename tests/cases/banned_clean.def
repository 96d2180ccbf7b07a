VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 6000 5440 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 1000 5440 ) FS ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 1000 8160 ) N ;
    - FILLER_1_1 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 9000 5440 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 15000 8160 ) N ;
END COMPONENTS
END DESIGN
