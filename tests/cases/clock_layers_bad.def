# ==============================================================================
# clock_layers_bad.def  Trunk layer failure case with an M2 trunk
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;

# Layer case: the port net runs on M6 with a via stack and a short M2 jog at
# the root buffer, which passes. The root buffer's net to the clock gate runs
# 19.6 um on M2, which fails. The gated net drives flops alone and is no trunk.
COMPONENTS 4 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1350 ) FS ;
END COMPONENTS

PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -32 0 ) ( 32 128 )
        + PLACED ( 2304 0 ) N ;
END PINS

NETS 3 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK
      + ROUTED M6 ( 2304 64 ) ( * 1200 ) ( 2205 * )
      NEW M5 ( 2205 1200 ) VIA56
      NEW M4 ( 2205 1200 ) VIA45
      NEW M3 ( 2205 1200 ) VIA34
      NEW M2 ( 2205 1200 ) VIA23
      NEW M2 ( 2205 1200 ) ( * 1250 )
      NEW M1 ( 2205 1250 ) VIA12 ;
    - clk_root ( root Y ) ( gate CLK ) + USE CLOCK
      + ROUTED M2 ( 2400 1200 ) ( 22000 * )
      NEW M1 ( 2400 1200 ) VIA12
      NEW M1 ( 22000 1200 ) VIA12 ;
    - clk_gated ( gate GCLK ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 22500 1200 ) ( 26000 * )
      NEW M3 ( 26000 1200 ) ( * 1450 ) ;
END NETS

END DESIGN
