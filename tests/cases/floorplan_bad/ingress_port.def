VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 7 ;
    - u_fifo.u_macro_0 fakeregfile_32x46 + FIXED ( 0 30240 ) FN ;
    - u_fifo.u_macro_1 fakeregfile_32x46 + FIXED ( 23760 30240 ) W ;
    - u_fifo.u_macro_2 fakeregfile_32x46 + PLACED ( 47520 30240 ) N ;
    - u_mac_rx.in_valid SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - u_fifo_read.u_up_sync.stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - u_assembler.half DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 8 ;
    - mac_rx_clk + NET mac_rx_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 5000 60000 ) S ;
    - mac_rx_valid + NET mac_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 6000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + PLACED ( 27000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 28000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 31000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 3000 ) N ;
END PINS
NETS 6 ;
    - mac_rx_clk ( PIN mac_rx_clk ) ( u_mac_rx.in_valid CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( u_fifo_read.u_up_sync.stage_1 CLK ) ( u_assembler.half CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_mac_rx.in_valid SI ) + USE SIGNAL ;
    - chain_0_1 ( u_mac_rx.in_valid QN ) ( u_fifo_read.u_up_sync.stage_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fifo_read.u_up_sync.stage_1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_mac_rx.in_valid SE ) ( u_fifo_read.u_up_sync.stage_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
