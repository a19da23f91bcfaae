VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - u_near.value_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_far.value_reg SDFHx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - clock_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - clock_delay_1 HB1xp67_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - clock_delay_2 HB1xp67_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - clock_delay_3 HB1xp67_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - clock_delay_4 HB1xp67_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - clock_delay_5 HB1xp67_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - clock_delay_6 HB1xp67_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - clock_delay_7 HB1xp67_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - clock_delay_8 HB1xp67_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - clock_delay_9 HB1xp67_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - clock_delay_10 HB1xp67_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - clock_delay_11 HB1xp67_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 1000 0 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( u_near.value_reg CLK ) ( clock_delay_0 A ) + USE CLOCK ;
    - clock_delay_net_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
    - clock_delay_net_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
    - clock_delay_net_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
    - clock_delay_net_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
    - clock_delay_net_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
    - clock_delay_net_5 ( clock_delay_5 Y ) ( clock_delay_6 A ) + USE CLOCK ;
    - clock_delay_net_6 ( clock_delay_6 Y ) ( clock_delay_7 A ) + USE CLOCK ;
    - clock_delay_net_7 ( clock_delay_7 Y ) ( clock_delay_8 A ) + USE CLOCK ;
    - clock_delay_net_8 ( clock_delay_8 Y ) ( clock_delay_9 A ) + USE CLOCK ;
    - clock_delay_net_9 ( clock_delay_9 Y ) ( clock_delay_10 A ) + USE CLOCK ;
    - clock_delay_net_10 ( clock_delay_10 Y ) ( clock_delay_11 A ) + USE CLOCK ;
    - clock_delay_net_11 ( clock_delay_11 Y ) ( u_far.value_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
