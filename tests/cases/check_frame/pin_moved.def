# deliberate bad input for scripts/check_frame.py: in_data[0] moved 0.144 um east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384480 96120 ) ;

COMPONENTS 20 ;
    - u_egress.g_macro\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
    - u_egress.g_macro\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 23440 1104 ) FN ;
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

PINS 144 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -1000 -46989 ) ( 1000 46989 ) + LAYER M9 ( -51000 -46989 ) ( -49000 46989 ) + LAYER M9 ( -101000 -46989 ) ( -99000 46989 ) + LAYER M9 ( -151000 -46989 ) ( -149000 46989 ) + LAYER M9 ( -201000 -46989 ) ( -199000 46989 ) + LAYER M9 ( -251000 -46989 ) ( -249000 46989 ) + LAYER M9 ( -301000 -46989 ) ( -299000 46989 ) + LAYER M9 ( -7000 -46989 ) ( -5000 46989 ) + LAYER M9 ( -57000 -46989 ) ( -55000 46989 ) + LAYER M9 ( -107000 -46989 ) ( -105000 46989 ) + LAYER M9 ( -157000 -46989 ) ( -155000 46989 ) + LAYER M9 ( -207000 -46989 ) ( -205000 46989 ) + LAYER M9 ( -257000 -46989 ) ( -255000 46989 ) + LAYER M9 ( -307000 -46989 ) ( -305000 46989 ) + FIXED ( 341080 48060 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M9 ( -1000 -46989 ) ( 1000 46989 ) + LAYER M9 ( -51000 -46989 ) ( -49000 46989 ) + LAYER M9 ( -101000 -46989 ) ( -99000 46989 ) + LAYER M9 ( -151000 -46989 ) ( -149000 46989 ) + LAYER M9 ( -201000 -46989 ) ( -199000 46989 ) + LAYER M9 ( -251000 -46989 ) ( -249000 46989 ) + LAYER M9 ( -301000 -46989 ) ( -299000 46989 ) + LAYER M9 ( -351000 -46989 ) ( -349000 46989 ) + LAYER M9 ( -7000 -46989 ) ( -5000 46989 ) + LAYER M9 ( -57000 -46989 ) ( -55000 46989 ) + LAYER M9 ( -107000 -46989 ) ( -105000 46989 ) + LAYER M9 ( -157000 -46989 ) ( -155000 46989 ) + LAYER M9 ( -207000 -46989 ) ( -205000 46989 ) + LAYER M9 ( -257000 -46989 ) ( -255000 46989 ) + LAYER M9 ( -307000 -46989 ) ( -305000 46989 ) + LAYER M9 ( -357000 -46989 ) ( -355000 46989 ) + FIXED ( 366080 48060 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 38700 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 88716 ) N ;
    - dec_clk + NET dec_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 59820 ) N ;
    - dec_rst_n + NET dec_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50412 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 268476 96078 ) N ;
    - in_data[10] + NET in_data[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 258348 96078 ) N ;
    - in_data[11] + NET in_data[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 256524 96078 ) N ;
    - in_data[12] + NET in_data[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 259404 96078 ) N ;
    - in_data[13] + NET in_data[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 259692 96078 ) N ;
    - in_data[14] + NET in_data[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 258828 96078 ) N ;
    - in_data[15] + NET in_data[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 255564 96078 ) N ;
    - in_data[16] + NET in_data[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 253932 96078 ) N ;
    - in_data[17] + NET in_data[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 254988 96078 ) N ;
    - in_data[18] + NET in_data[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 210348 96078 ) N ;
    - in_data[19] + NET in_data[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 214092 96078 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 268524 96078 ) N ;
    - in_data[20] + NET in_data[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 211500 96078 ) N ;
    - in_data[21] + NET in_data[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 213036 96078 ) N ;
    - in_data[22] + NET in_data[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 215052 96078 ) N ;
    - in_data[23] + NET in_data[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 210540 96078 ) N ;
    - in_data[24] + NET in_data[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 211884 96078 ) N ;
    - in_data[25] + NET in_data[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 211596 96078 ) N ;
    - in_data[26] + NET in_data[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 253548 96078 ) N ;
    - in_data[27] + NET in_data[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 253260 96078 ) N ;
    - in_data[28] + NET in_data[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 200748 96078 ) N ;
    - in_data[29] + NET in_data[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 200844 96078 ) N ;
    - in_data[2] + NET in_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 268716 96078 ) N ;
    - in_data[30] + NET in_data[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 204108 96078 ) N ;
    - in_data[31] + NET in_data[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 201036 96078 ) N ;
    - in_data[32] + NET in_data[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 170604 96078 ) N ;
    - in_data[33] + NET in_data[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 169740 96078 ) N ;
    - in_data[34] + NET in_data[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 169452 96078 ) N ;
    - in_data[35] + NET in_data[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 170508 96078 ) N ;
    - in_data[36] + NET in_data[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 175116 96078 ) N ;
    - in_data[37] + NET in_data[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 257388 96078 ) N ;
    - in_data[3] + NET in_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 268428 96078 ) N ;
    - in_data[4] + NET in_data[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 255084 96078 ) N ;
    - in_data[5] + NET in_data[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 259212 96078 ) N ;
    - in_data[6] + NET in_data[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 255276 96078 ) N ;
    - in_data[7] + NET in_data[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 256428 96078 ) N ;
    - in_data[8] + NET in_data[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 255756 96078 ) N ;
    - in_data[9] + NET in_data[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 255180 96078 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 183180 96078 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16524 42 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17484 42 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16044 42 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15180 42 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16812 42 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15660 42 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15084 42 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16428 42 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14220 42 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15564 42 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15756 42 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18636 42 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18444 42 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12684 42 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18348 42 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11916 42 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14700 42 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17580 42 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17004 42 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13644 42 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16716 42 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17388 42 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18060 42 ) N ;
    - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15852 42 ) N ;
    - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11340 42 ) N ;
    - out_data[32] + NET out_data[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12972 42 ) N ;
    - out_data[33] + NET out_data[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13740 42 ) N ;
    - out_data[34] + NET out_data[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15948 42 ) N ;
    - out_data[35] + NET out_data[35] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18252 42 ) N ;
    - out_data[36] + NET out_data[36] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18732 42 ) N ;
    - out_data[37] + NET out_data[37] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13836 42 ) N ;
    - out_data[38] + NET out_data[38] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14412 42 ) N ;
    - out_data[39] + NET out_data[39] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17868 42 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17964 42 ) N ;
    - out_data[40] + NET out_data[40] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13068 42 ) N ;
    - out_data[41] + NET out_data[41] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11628 42 ) N ;
    - out_data[42] + NET out_data[42] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10860 42 ) N ;
    - out_data[43] + NET out_data[43] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13548 42 ) N ;
    - out_data[44] + NET out_data[44] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15276 42 ) N ;
    - out_data[45] + NET out_data[45] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16332 42 ) N ;
    - out_data[46] + NET out_data[46] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12204 42 ) N ;
    - out_data[47] + NET out_data[47] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17676 42 ) N ;
    - out_data[48] + NET out_data[48] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10764 42 ) N ;
    - out_data[49] + NET out_data[49] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16140 42 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17772 42 ) N ;
    - out_data[50] + NET out_data[50] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13260 42 ) N ;
    - out_data[51] + NET out_data[51] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15372 42 ) N ;
    - out_data[52] + NET out_data[52] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14316 42 ) N ;
    - out_data[53] + NET out_data[53] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18828 42 ) N ;
    - out_data[54] + NET out_data[54] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11724 42 ) N ;
    - out_data[55] + NET out_data[55] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18924 42 ) N ;
    - out_data[56] + NET out_data[56] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16236 42 ) N ;
    - out_data[57] + NET out_data[57] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14028 42 ) N ;
    - out_data[58] + NET out_data[58] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16908 42 ) N ;
    - out_data[59] + NET out_data[59] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13932 42 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18156 42 ) N ;
    - out_data[60] + NET out_data[60] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11532 42 ) N ;
    - out_data[61] + NET out_data[61] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 17100 42 ) N ;
    - out_data[62] + NET out_data[62] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12108 42 ) N ;
    - out_data[63] + NET out_data[63] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15468 42 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16620 42 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 19020 42 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 19116 42 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18540 42 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12876 42 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12780 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 37644 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3660 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 59724 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 80652 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 82572 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 85932 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 89292 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 31980 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5868 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 9132 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 11148 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 14220 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 15948 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 18732 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 21996 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 24972 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 28236 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5484 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 77868 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 82188 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 84108 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 86508 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 91500 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 56844 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 8172 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 9708 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 12396 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 14700 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 17580 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 21036 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 23052 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 26508 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 36972 ) N ;
END PINS

END DESIGN
