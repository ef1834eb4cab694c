VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 4 ;
    - u_capture SDFHx1_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - u_gated SDFHx1_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
    - u_launch SDFHx1_ASAP7_75t_L + PLACED ( 5940 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 540 ) N ;
    - dec_clk + NET dec_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1620 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1080 2118 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6480 42 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_capture CLK ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( u_gated CLK ) + USE CLOCK ;
    - stray_clk ( u_launch CLK ) + USE CLOCK ;
    - dec_clk ( PIN dec_clk ) + USE CLOCK ;
    - in_valid ( PIN in_valid ) ( u_capture D ) ;
    - out_valid ( PIN out_valid ) ( u_launch QN ) ;
END NETS
END DESIGN
