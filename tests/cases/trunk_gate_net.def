VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_gate_net ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 30000 ) ;
COMPONENTS 4 ;
    - u_root BUFx4_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 60000 10800 ) N ;
    - u_leaf BUFx4_ASAP7_75t_L + PLACED ( 110000 10800 ) N ;
    - u_register DFFHQNx1_ASAP7_75t_L + PLACED ( 115000 10800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 11000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED M6 ( 0 11000 ) ( 10000 * ) ;
    - gate_clock ( u_root Y ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M3 ( 12000 11000 ) ( 60000 * ) ;
    - gated_clock ( u_gate GCLK ) ( u_leaf A ) + USE CLOCK
      + ROUTED M7 ( 62000 11000 ) ( 110000 * ) ;
    - leaf_clock ( u_leaf Y ) ( u_register CLK ) + USE CLOCK
      + ROUTED M2 ( 112000 11000 ) ( 115000 * ) ;
END NETS
END DESIGN
