VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - u_drive sky130_fd_sc_hd__buf_12 + PLACED ( 1000 2720 ) N ;
    - u_select sky130_fd_sc_hd__mux4_1 + PLACED ( 6000 2720 ) N ;
    - u_latch sky130_fd_sc_hd__dlxtp_1 + PLACED ( 12000 2720 ) N ;
    - u_delay sky130_fd_sc_hd__dlygate4sd1_1 + PLACED ( 1000 5440 ) FS ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 6000 5440 ) FS ;
    - FILLER_1_1 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 9000 5440 ) FS ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 1000 8160 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 15000 8160 ) N ;
END COMPONENTS
END DESIGN
