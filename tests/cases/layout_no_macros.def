VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - _000001_ sky130_fd_sc_hd__inv_1 + PLACED ( 10120 10880 ) N ;
    - _000002_ sky130_fd_sc_hd__buf_1 + PLACED ( 20240 10880 ) N ;
END COMPONENTS
END DESIGN
