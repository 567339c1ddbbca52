# Outline of another size at 4:1
# The die is 280 x 70 um, 4:1 like the fixed outline of 278.640 x 69.660 um. Read with the cut
# ASAP7 technology LEF; every rule but the fixed outline holds.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN correlator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 70000 ) ;
# The core is the box of these two rows: the south band and the top of the west strip
ROW ROW_0 asap7sc7p5t 2000 22830 N DO 5106 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 63330 FS DO 259 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_lane0/u_table/g_way\[0\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 17000 30000 ) FN ;
- u_lane0/u_table/g_way\[1\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 33360 30000 ) N ;
- u_lane0/u_table/g_way\[2\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 43220 30000 ) FN ;
- u_lane0/u_table/g_way\[3\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 59580 30000 ) N ;
- u_lane0/u_table/g_way\[4\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 69440 30000 ) FN ;
- u_lane0/u_table/g_way\[5\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 85800 30000 ) N ;
- u_lane0/u_table/g_way\[6\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 95660 30000 ) FN ;
- u_lane0/u_table/g_way\[7\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 112020 30000 ) N ;
- u_buffer/g_sram\[0\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 121880 30000 ) FN ;
- u_buffer/g_sram\[1\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 138240 30000 ) N ;
- u_buffer/g_sram\[2\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 148100 30000 ) FN ;
- u_buffer/g_sram\[3\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 164460 30000 ) N ;
- u_lane1/u_table/g_way\[7\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 174320 30000 ) FN ;
- u_lane1/u_table/g_way\[6\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 190680 30000 ) N ;
- u_lane1/u_table/g_way\[5\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 200540 30000 ) FN ;
- u_lane1/u_table/g_way\[4\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 216900 30000 ) N ;
- u_lane1/u_table/g_way\[3\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 226760 30000 ) FN ;
- u_lane1/u_table/g_way\[2\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 243120 30000 ) N ;
- u_lane1/u_table/g_way\[1\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 252980 30000 ) FN ;
- u_lane1/u_table/g_way\[0\].u_sram/u_macro fakeregfile_128x64 + FIXED ( 269340 30000 ) N ;
END COMPONENTS
BLOCKAGES 10 ;
- PLACEMENT + SOFT RECT ( 25360 30000 ) ( 33360 63600 ) ;
- PLACEMENT + SOFT RECT ( 51580 30000 ) ( 59580 63600 ) ;
- PLACEMENT + SOFT RECT ( 77800 30000 ) ( 85800 63600 ) ;
- PLACEMENT + SOFT RECT ( 104020 30000 ) ( 112020 63600 ) ;
- PLACEMENT + SOFT RECT ( 130240 30000 ) ( 138240 63600 ) ;
- PLACEMENT + SOFT RECT ( 156460 30000 ) ( 164460 63600 ) ;
- PLACEMENT + SOFT RECT ( 182680 30000 ) ( 190680 63600 ) ;
- PLACEMENT + SOFT RECT ( 208900 30000 ) ( 216900 63600 ) ;
- PLACEMENT + SOFT RECT ( 235120 30000 ) ( 243120 63600 ) ;
- PLACEMENT + SOFT RECT ( 261340 30000 ) ( 269340 63600 ) ;
END BLOCKAGES
END DESIGN
