# Top outline with a 14 um channel east of u_slice2, two SLVT cells of five and a 1.7:1 die
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attnpool ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 330000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 328650 FS DO 10330 BY 1 STEP 54 0 ;

COMPONENTS 28 ;
    - u_history_buffer.g_memory\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 40000 12960 ) FN ;
    - u_history_buffer.g_memory\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 66872 12960 ) N ;
    - u_history_buffer.g_memory\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 103896 12960 ) FN ;
    - u_history_buffer.g_memory\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 130768 12960 ) N ;
    - u_history_buffer.g_memory\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 167792 12960 ) FN ;
    - u_history_buffer.g_memory\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 194664 12960 ) N ;
    - u_history_buffer.g_memory\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 231688 12960 ) FN ;
    - u_history_buffer.g_memory\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 258560 12960 ) N ;
    - u_history_buffer.g_memory\[8\].u_sram.u_macro fakeram_256x128 + FIXED ( 295584 12960 ) FN ;
    - u_history_buffer.g_memory\[9\].u_sram.u_macro fakeram_256x128 + FIXED ( 322456 12960 ) N ;
    - u_history_buffer.g_memory\[10\].u_sram.u_macro fakeram_256x128 + FIXED ( 359480 12960 ) FN ;
    - u_history_buffer.g_memory\[11\].u_sram.u_macro fakeram_256x128 + FIXED ( 386352 12960 ) N ;
    - u_history_buffer.g_memory\[12\].u_sram.u_macro fakeram_256x128 + FIXED ( 423376 12960 ) FN ;
    - u_history_buffer.g_memory\[13\].u_sram.u_macro fakeram_256x128 + FIXED ( 450248 12960 ) N ;
    - u_history_buffer.g_memory\[14\].u_sram.u_macro fakeram_256x128 + FIXED ( 487272 12960 ) FN ;
    - u_history_buffer.g_memory\[15\].u_sram.u_macro fakeram_256x128 + FIXED ( 514144 12960 ) N ;
    - u_slice0 attnpool_slice + FIXED ( 25920 112320 ) N ;
    - u_slice1 attnpool_slice + FIXED ( 151104 112320 ) N ;
    - u_slice2 attnpool_slice + FIXED ( 276288 112320 ) N ;
    - u_slice3 attnpool_slice + FIXED ( 403472 112320 ) N ;
    - u_dealer.buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 30024 328650 ) FS ;
    - u_dealer.buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 31104 328650 ) FS ;
    - u_dealer.inverter0 INVx1_ASAP7_75t_R + PLACED ( 32184 328650 ) FS ;
    - u_dealer.inverter1 INVx1_ASAP7_75t_R + PLACED ( 33264 328650 ) FS ;
    - u_dealer.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 34344 328650 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 328650 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 2160 328650 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 2268 328650 ) FS ;
END COMPONENTS

END DESIGN
