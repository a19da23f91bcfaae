VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 60000 ) ;
COMPONENTS 10 ;
    - u_fifo.u_macro_0 fakeregfile_32x46 + FIXED ( 0 30240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - _101_ NOR2xp33_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - _103_ AND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - _104_ BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_mac_rx.word$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
