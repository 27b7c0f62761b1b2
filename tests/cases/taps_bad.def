# ==============================================================================
# taps_bad.def  Pair gap rows of 12 um, one without a tap
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivory_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224640 112320 ) ;

ROW ROW_0_0 asap7sc7p5t 2160 2160 N DO 4080 BY 1 STEP 54 0 ;
ROW ROW_398_0 asap7sc7p5t 2160 109890 FS DO 4080 BY 1 STEP 54 0 ;

COMPONENTS 18 ;
    - g_bank\[0\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 2160 76560 ) FN ;
    - g_bank\[1\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 26520 76560 ) FN ;
    - g_bank\[2\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 189750 76560 ) N ;
    - g_bank\[3\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 214110 76560 ) N ;
    - g_bank\[4\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - g_bank\[5\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 26520 2160 ) FN ;
    - g_bank\[6\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 189750 2160 ) N ;
    - g_bank\[7\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 214110 2160 ) N ;
    - TAP_ROW_0_0_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 36882 2160 ) N ;
    - TAP_ROW_0_0_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 187596 2160 ) N ;
    - TAP_ROW_0_0_2_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 200124 2160 ) N ;
    - TAP_ROW_0_0_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 211950 2160 ) N ;
    - TAP_ROW_398_0_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 12528 109890 ) FS ;
    - TAP_ROW_398_0_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24408 109890 ) FS ;
    - TAP_ROW_398_0_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 36882 109890 ) FS ;
    - TAP_ROW_398_0_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 187596 109890 ) FS ;
    - TAP_ROW_398_0_2_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 200124 109890 ) FS ;
    - TAP_ROW_398_0_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 211950 109890 ) FS ;
END COMPONENTS

END DESIGN
