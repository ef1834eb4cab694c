VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384480 96120 ) ;
COMPONENTS 22 ;
    - TAP_TAPCELL_ROW_0_3_1770 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 59778 1080 ) N ;
    - hold10000 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 75330 81810 ) FS ;
    - u_egress.g_macro\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
    - u_egress.g_macro\[1\].u_ram.u_macro fakeregfile_64x64 + PLACED ( 23440 1104 ) FN ;
    - u_scheduler.g_plan\[0\].u_plan.u_macro fakeram7_256x34 + FIXED ( 180310 32976 ) FN ;
    - u_scheduler.g_plan\[1\].u_plan.u_macro fakeram7_256x34 + FIXED ( 195240 32976 ) N ;
    - u_window.g_buffer\[0\].u_buffer.u_macro fakeram_256x64 + FIXED ( 22550 32976 ) FN ;
    - u_window.g_buffer\[10\].u_buffer.u_macro fakeram_256x64 + FIXED ( 243610 32976 ) FN ;
    - u_window.g_buffer\[11\].u_buffer.u_macro fakeram_256x64 + FIXED ( 266330 32976 ) N ;
    - u_window.g_buffer\[12\].u_buffer.u_macro fakeram_256x64 + FIXED ( 283050 32976 ) FN ;
    - u_window.g_buffer\[13\].u_buffer.u_macro fakeram_256x64 + FIXED ( 305770 32976 ) N ;
    - u_window.g_buffer\[14\].u_buffer.u_macro fakeram_256x64 + FIXED ( 322490 32976 ) FN ;
    - u_window.g_buffer\[15\].u_buffer.u_macro fakeram_256x64 + FIXED ( 345210 32976 ) N ;
    - u_window.g_buffer\[1\].u_buffer.u_macro fakeram_256x64 + FIXED ( 45270 32976 ) N ;
    - u_window.g_buffer\[2\].u_buffer.u_macro fakeram_256x64 + FIXED ( 61990 32976 ) FN ;
    - u_window.g_buffer\[3\].u_buffer.u_macro fakeram_256x64 + FIXED ( 84710 32976 ) N ;
    - u_window.g_buffer\[4\].u_buffer.u_macro fakeram_256x64 + FIXED ( 101430 32976 ) FN ;
    - u_window.g_buffer\[5\].u_buffer.u_macro fakeram_256x64 + FIXED ( 124150 32976 ) N ;
    - u_window.g_buffer\[6\].u_buffer.u_macro fakeram_256x64 + FIXED ( 140870 32976 ) FN ;
    - u_window.g_buffer\[7\].u_buffer.u_macro fakeram_256x64 + FIXED ( 163590 32976 ) N ;
    - u_window.g_buffer\[8\].u_buffer.u_macro fakeram_256x64 + FIXED ( 204170 32976 ) FN ;
    - u_window.g_buffer\[9\].u_buffer.u_macro fakeram_256x64 + FIXED ( 226890 32976 ) N ;
END COMPONENTS
END DESIGN
