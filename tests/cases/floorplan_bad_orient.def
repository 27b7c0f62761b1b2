# ==============================================================================
# floorplan_bad_orient.def  Macro excerpt with bank 1 in R0 on the west
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivory_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224640 112320 ) ;

ROW ROW_0_0 asap7sc7p5t 2160 2160 N DO 4080 BY 1 STEP 54 0 ;
ROW ROW_398_0 asap7sc7p5t 2160 109890 FS DO 4080 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - g_bank\[0\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 2160 76560 ) FN ;
    - g_bank\[1\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 30456 76560 ) N ;
    - g_bank\[2\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 185760 76560 ) N ;
    - g_bank\[3\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 214110 76560 ) N ;
    - g_bank\[4\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - g_bank\[5\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 30456 2160 ) FN ;
    - g_bank\[6\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 185760 2160 ) N ;
    - g_bank\[7\].u_bank/u_ram/u_sram fakeregfile_128x64 + FIXED ( 214110 2160 ) N ;
END COMPONENTS

END DESIGN
