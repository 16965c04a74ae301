VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_gate_feed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
COMPONENTS 4 ;
    - u_root BUFx4_ASAP7_75t_SL + PLACED ( 10000 10260 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 150000 10260 ) N ;
    - u_leaf BUFx4_ASAP7_75t_SL + PLACED ( 170000 10260 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 10260 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 19958 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_root A )
      + ROUTED M5 ( 10000 19958 ) ( * 10400 ) ;
    - clk_root ( u_root Y ) ( u_gate CLK )
      + ROUTED M3 ( 10300 10400 ) ( 150300 * ) ;
    - clk_gated ( u_gate GCLK ) ( u_leaf A )
      + ROUTED M5 ( 151000 10400 ) ( 170100 * ) ;
    - clk_leaf ( u_leaf Y ) ( u_flop CLK )
      + ROUTED M2 ( 170300 10400 ) ( 180100 * ) ;
END NETS
END DESIGN
