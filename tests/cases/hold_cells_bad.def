VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orcasta_iob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - hold2 HB2xp67_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_first CLK ) ( u_second CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - link_0 ( u_first QN ) ( hold1 A ) + USE SIGNAL ;
    - link_1 ( hold1 Z ) ( hold2 A ) + USE SIGNAL ;
    - link_2 ( hold2 Y ) ( u_second SI ) + USE SIGNAL ;
    - scan_out[0] ( u_second QN ) ( PIN scan_out[0] )
      ( hold3 A ) + USE SIGNAL ;
    - stub ( hold3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
