# ==============================================================================
# clock_layers_reg_bad.def  Trunk layer failure case on the register clock
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_reg_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;

# The core clock's port net runs on M6 to its buffer, which drives a flop
# alone, and passes. The register clock's port net does the same, but its
# buffer drives a second buffer over 19.6 um of M4, which fails.
COMPONENTS 6 ;
    - core_root BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - core_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - reg_root BUFx4_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - reg_leaf BUFx4_ASAP7_75t_R + PLACED ( 21600 4320 ) N ;
    - reg_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 4320 ) N ;
    - reg_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 4590 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -32 0 ) ( 32 128 )
        + PLACED ( 2304 0 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -32 0 ) ( 32 128 )
        + PLACED ( 12304 0 ) N ;
END PINS

NETS 5 ;
    - clk_core ( PIN clk_core ) ( core_root A ) + USE CLOCK
      + ROUTED M6 ( 2304 64 ) ( * 1200 ) ( 2205 * )
      NEW M5 ( 2205 1200 ) VIA56
      NEW M4 ( 2205 1200 ) VIA45
      NEW M3 ( 2205 1200 ) VIA34
      NEW M2 ( 2205 1200 ) VIA23
      NEW M2 ( 2205 1200 ) ( * 1250 )
      NEW M1 ( 2205 1250 ) VIA12 ;
    - core_leaf ( core_root Y ) ( core_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 2400 1200 ) ( 4500 * ) ;
    - clk_reg ( PIN clk_reg ) ( reg_root A ) + USE CLOCK
      + ROUTED M6 ( 12304 64 ) ( * 4440 ) ( 2205 * )
      NEW M5 ( 2205 4440 ) VIA56
      NEW M4 ( 2205 4440 ) VIA45
      NEW M3 ( 2205 4440 ) VIA34
      NEW M2 ( 2205 4440 ) VIA23
      NEW M2 ( 2205 4440 ) ( * 4490 )
      NEW M1 ( 2205 4490 ) VIA12 ;
    - reg_trunk ( reg_root Y ) ( reg_leaf A ) + USE CLOCK
      + ROUTED M4 ( 2400 4440 ) ( 22000 * )
      NEW M3 ( 2400 4440 ) VIA34
      NEW M3 ( 22000 4440 ) VIA34 ;
    - reg_gated ( reg_leaf Y ) ( reg_flop_0 CLK ) ( reg_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 22500 4440 ) ( 26000 * )
      NEW M3 ( 26000 4440 ) ( * 4690 ) ;
END NETS

END DESIGN
