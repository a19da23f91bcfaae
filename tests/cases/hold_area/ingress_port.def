VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 60000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_mac_rx.word$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_fifo_read.word$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - holdup_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
END COMPONENTS
END DESIGN
