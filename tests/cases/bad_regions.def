VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_regions ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185490 123660 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 3354 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 121230 N DO 3354 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 150000 100000 N DO 556 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 150000 100270 N DO 556 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 150000 100540 N DO 556 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 150000 100810 N DO 556 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 150000 101080 N DO 556 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 150000 101350 N DO 556 BY 1 STEP 54 0 ;
COMPONENTS 175 ;
- macro_0 fakeram7_256x32 + FIXED ( 6480 2160 ) FN ;
- macro_1 fakeram7_256x32 + FIXED ( 21816 2160 ) N ;
- macro_2 fakeram7_256x32 + FIXED ( 30348 2160 ) FN ;
- macro_3 fakeram7_256x32 + FIXED ( 45684 2160 ) N ;
- macro_4 fakeram7_256x32 + FIXED ( 54216 2160 ) FN ;
- macro_5 fakeram7_256x32 + FIXED ( 69552 2160 ) N ;
- macro_6 fakeram7_256x32 + FIXED ( 78084 2160 ) FN ;
- macro_7 fakeram7_256x32 + FIXED ( 118044 2160 ) N ;
- macro_8 fakeram7_256x32 + FIXED ( 126576 2160 ) FN ;
- macro_9 fakeram7_256x32 + FIXED ( 141912 2160 ) N ;
- macro_10 fakeram7_256x32 + FIXED ( 150444 2160 ) FN ;
- macro_11 fakeram7_256x32 + FIXED ( 165780 2160 ) N ;
- macro_12 fakeram7_256x34 + FIXED ( 41100 79488 ) N ;
- macro_13 fakeram7_256x34 + FIXED ( 50138 79488 ) FN ;
- macro_14 fakeram7_256x34 + FIXED ( 67068 79488 ) N ;
- macro_15 fakeram7_256x34 + FIXED ( 76106 79488 ) FN ;
- macro_16 fakeram7_256x34 + FIXED ( 93036 79488 ) N ;
- macro_17 fakeram7_256x34 + FIXED ( 102074 79488 ) FN ;
- macro_18 fakeram7_256x34 + FIXED ( 119004 79488 ) N ;
- macro_19 fakeram7_256x34 + FIXED ( 128042 79488 ) FN ;
- macro_20 fakeregfile_64x64 + FIXED ( 2160 47520 ) FN ;
- macro_21 fakeregfile_64x64 + FIXED ( 2160 75600 ) FN ;
- packed_0_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
- packed_0_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 100000 ) N ;
- packed_0_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 100000 ) N ;
- packed_0_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 100000 ) N ;
- packed_0_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 100000 ) N ;
- packed_0_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 100000 ) N ;
- packed_0_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 100000 ) N ;
- packed_0_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 100000 ) N ;
- packed_0_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 100000 ) N ;
- packed_0_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 100000 ) N ;
- packed_0_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 100000 ) N ;
- packed_0_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 100000 ) N ;
- packed_0_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 100000 ) N ;
- packed_0_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 100000 ) N ;
- packed_0_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 100000 ) N ;
- packed_0_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 100000 ) N ;
- packed_0_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 100000 ) N ;
- packed_0_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 100000 ) N ;
- packed_0_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 100000 ) N ;
- packed_0_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 100000 ) N ;
- packed_0_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 100000 ) N ;
- packed_0_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 100000 ) N ;
- packed_0_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 100000 ) N ;
- packed_0_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 100000 ) N ;
- packed_0_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 100000 ) N ;
- packed_1_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 100270 ) N ;
- packed_1_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 100270 ) N ;
- packed_1_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 100270 ) N ;
- packed_1_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 100270 ) N ;
- packed_1_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 100270 ) N ;
- packed_1_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 100270 ) N ;
- packed_1_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 100270 ) N ;
- packed_1_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 100270 ) N ;
- packed_1_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 100270 ) N ;
- packed_1_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 100270 ) N ;
- packed_1_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 100270 ) N ;
- packed_1_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 100270 ) N ;
- packed_1_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 100270 ) N ;
- packed_1_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 100270 ) N ;
- packed_1_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 100270 ) N ;
- packed_1_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 100270 ) N ;
- packed_1_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 100270 ) N ;
- packed_1_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 100270 ) N ;
- packed_1_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 100270 ) N ;
- packed_1_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 100270 ) N ;
- packed_1_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 100270 ) N ;
- packed_1_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 100270 ) N ;
- packed_1_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 100270 ) N ;
- packed_1_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 100270 ) N ;
- packed_1_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 100270 ) N ;
- packed_2_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 100540 ) N ;
- packed_2_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 100540 ) N ;
- packed_2_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 100540 ) N ;
- packed_2_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 100540 ) N ;
- packed_2_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 100540 ) N ;
- packed_2_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 100540 ) N ;
- packed_2_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 100540 ) N ;
- packed_2_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 100540 ) N ;
- packed_2_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 100540 ) N ;
- packed_2_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 100540 ) N ;
- packed_2_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 100540 ) N ;
- packed_2_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 100540 ) N ;
- packed_2_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 100540 ) N ;
- packed_2_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 100540 ) N ;
- packed_2_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 100540 ) N ;
- packed_2_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 100540 ) N ;
- packed_2_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 100540 ) N ;
- packed_2_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 100540 ) N ;
- packed_2_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 100540 ) N ;
- packed_2_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 100540 ) N ;
- packed_2_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 100540 ) N ;
- packed_2_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 100540 ) N ;
- packed_2_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 100540 ) N ;
- packed_2_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 100540 ) N ;
- packed_2_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 100540 ) N ;
- packed_3_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 100810 ) N ;
- packed_3_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 100810 ) N ;
- packed_3_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 100810 ) N ;
- packed_3_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 100810 ) N ;
- packed_3_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 100810 ) N ;
- packed_3_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 100810 ) N ;
- packed_3_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 100810 ) N ;
- packed_3_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 100810 ) N ;
- packed_3_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 100810 ) N ;
- packed_3_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 100810 ) N ;
- packed_3_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 100810 ) N ;
- packed_3_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 100810 ) N ;
- packed_3_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 100810 ) N ;
- packed_3_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 100810 ) N ;
- packed_3_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 100810 ) N ;
- packed_3_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 100810 ) N ;
- packed_3_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 100810 ) N ;
- packed_3_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 100810 ) N ;
- packed_3_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 100810 ) N ;
- packed_3_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 100810 ) N ;
- packed_3_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 100810 ) N ;
- packed_3_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 100810 ) N ;
- packed_3_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 100810 ) N ;
- packed_3_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 100810 ) N ;
- packed_3_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 100810 ) N ;
- packed_4_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 101080 ) N ;
- packed_4_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 101080 ) N ;
- packed_4_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 101080 ) N ;
- packed_4_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 101080 ) N ;
- packed_4_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 101080 ) N ;
- packed_4_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 101080 ) N ;
- packed_4_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 101080 ) N ;
- packed_4_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 101080 ) N ;
- packed_4_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 101080 ) N ;
- packed_4_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 101080 ) N ;
- packed_4_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 101080 ) N ;
- packed_4_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 101080 ) N ;
- packed_4_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 101080 ) N ;
- packed_4_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 101080 ) N ;
- packed_4_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 101080 ) N ;
- packed_4_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 101080 ) N ;
- packed_4_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 101080 ) N ;
- packed_4_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 101080 ) N ;
- packed_4_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 101080 ) N ;
- packed_4_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 101080 ) N ;
- packed_4_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 101080 ) N ;
- packed_4_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 101080 ) N ;
- packed_4_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 101080 ) N ;
- packed_4_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 101080 ) N ;
- packed_4_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 101080 ) N ;
- packed_5_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 150000 101350 ) N ;
- packed_5_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 151200 101350 ) N ;
- packed_5_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 152400 101350 ) N ;
- packed_5_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 153600 101350 ) N ;
- packed_5_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 154800 101350 ) N ;
- packed_5_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 156000 101350 ) N ;
- packed_5_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 157200 101350 ) N ;
- packed_5_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 158400 101350 ) N ;
- packed_5_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 159600 101350 ) N ;
- packed_5_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 160800 101350 ) N ;
- packed_5_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 162000 101350 ) N ;
- packed_5_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 163200 101350 ) N ;
- packed_5_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 164400 101350 ) N ;
- packed_5_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 165600 101350 ) N ;
- packed_5_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 166800 101350 ) N ;
- packed_5_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 168000 101350 ) N ;
- packed_5_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 169200 101350 ) N ;
- packed_5_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 170400 101350 ) N ;
- packed_5_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 171600 101350 ) N ;
- packed_5_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 172800 101350 ) N ;
- packed_5_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 174000 101350 ) N ;
- packed_5_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 175200 101350 ) N ;
- packed_5_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 176400 101350 ) N ;
- packed_5_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 177600 101350 ) N ;
- packed_5_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 178800 101350 ) N ;
- spread_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
- spread_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
- stray_cell DFFHQNx3_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
  - PLACEMENT RECT ( 92016 34560 ) ( 112016 64560 ) ;
END BLOCKAGES
END DESIGN
