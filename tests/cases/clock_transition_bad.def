# ==============================================================================
# clock_transition_bad.def  Clock transition failure case with a weak leaf driver
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_transition_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;

# A BUFx2 drives the clock pins of twelve flops spread over 13 x 6.5 um, more
# load than it can drive within 60 ps at SS. The first flop drives the data
# inputs of the rest of its row at about 70 ps at SS, which the clock-path
# limit must not judge. The register clock's buffer drives two flops beside it
# and passes.
COMPONENTS 16 ;
    - core_root BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - leaf_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - leaf_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - leaf_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - leaf_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - leaf_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - leaf_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
    - leaf_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 5400 ) N ;
    - leaf_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 5400 ) N ;
    - leaf_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 8640 ) N ;
    - leaf_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 8640 ) N ;
    - leaf_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 8640 ) N ;
    - leaf_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 8640 ) N ;
    - reg_root BUFx4_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - reg_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - reg_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1350 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 96 )
        + PLACED ( 2160 0 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 96 )
        + PLACED ( 10800 0 ) N ;
END PINS

NETS 5 ;
    - clk_core ( PIN clk_core ) ( core_root A ) + USE CLOCK ;
    - clk_leaf ( core_root Y )
      ( leaf_0 CLK ) ( leaf_1 CLK ) ( leaf_2 CLK ) ( leaf_3 CLK ) ( leaf_4 CLK )
      ( leaf_5 CLK ) ( leaf_6 CLK ) ( leaf_7 CLK ) ( leaf_8 CLK ) ( leaf_9 CLK )
      ( leaf_10 CLK ) ( leaf_11 CLK ) + USE CLOCK ;
    - row_data ( leaf_0 QN ) ( leaf_1 D ) ( leaf_2 D ) ( leaf_3 D ) ;
    - clk_reg ( PIN clk_reg ) ( reg_root A ) + USE CLOCK ;
    - reg_leaf ( reg_root Y ) ( reg_flop_0 CLK ) ( reg_flop_1 CLK ) + USE CLOCK ;
END NETS

END DESIGN
