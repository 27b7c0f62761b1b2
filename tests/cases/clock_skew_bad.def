# ==============================================================================
# clock_skew_bad.def  Skew failure case with one distant flop
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;

# Skew case: two flops sit next to the root buffer and a third one is reached
# through six more buffers across the die.
COMPONENTS 10 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - hop_1 BUFx2_ASAP7_75t_R + PLACED ( 6480 4050 ) N ;
    - hop_2 BUFx2_ASAP7_75t_R + PLACED ( 10800 7020 ) N ;
    - hop_3 BUFx2_ASAP7_75t_R + PLACED ( 15120 9990 ) N ;
    - hop_4 BUFx2_ASAP7_75t_R + PLACED ( 19440 12960 ) N ;
    - hop_5 BUFx2_ASAP7_75t_R + PLACED ( 23760 15930 ) N ;
    - hop_6 BUFx2_ASAP7_75t_R + PLACED ( 27000 17820 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 18900 ) N ;
END COMPONENTS

PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 96 )
        + PLACED ( 2160 0 ) N ;
END PINS

NETS 8 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK ;
    - clk_root ( root Y ) ( near_0 CLK ) ( near_1 CLK ) ( hop_1 A ) + USE CLOCK ;
    - clk_hop_1 ( hop_1 Y ) ( hop_2 A ) + USE CLOCK ;
    - clk_hop_2 ( hop_2 Y ) ( hop_3 A ) + USE CLOCK ;
    - clk_hop_3 ( hop_3 Y ) ( hop_4 A ) + USE CLOCK ;
    - clk_hop_4 ( hop_4 Y ) ( hop_5 A ) + USE CLOCK ;
    - clk_hop_5 ( hop_5 Y ) ( hop_6 A ) + USE CLOCK ;
    - clk_far ( hop_6 Y ) ( far CLK ) + USE CLOCK ;
END NETS

END DESIGN
