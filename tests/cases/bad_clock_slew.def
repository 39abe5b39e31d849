# Written by tests/cases/bad_clock_slew.py: a clock tree with one weak leaf for clock_report.tcl.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufd_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197235 131490 ) ;
COMPONENTS 80 ;
    - core_root BUFx12f_ASAP7_75t_L + PLACED ( 2000 31512 ) N ;
    - core_leaf_0 BUFx4f_ASAP7_75t_L + PLACED ( 10000 42312 ) N ;
    - core_leaf_1 HB1xp67_ASAP7_75t_R + PLACED ( 10000 20712 ) N ;
    - core_leaf_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 42312 ) N ;
    - core_leaf_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 13080 42312 ) N ;
    - core_leaf_0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 14160 42312 ) N ;
    - core_leaf_0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 15240 42312 ) N ;
    - core_leaf_0_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 16320 42312 ) N ;
    - core_leaf_0_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 17400 42312 ) N ;
    - core_leaf_0_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 18480 42312 ) N ;
    - core_leaf_0_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 19560 42312 ) N ;
    - core_leaf_0_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 20640 42312 ) N ;
    - core_leaf_0_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 21720 42312 ) N ;
    - core_leaf_0_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 12000 45012 ) N ;
    - core_leaf_0_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 13080 45012 ) N ;
    - core_leaf_0_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 14160 45012 ) N ;
    - core_leaf_0_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 15240 45012 ) N ;
    - core_leaf_0_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 16320 45012 ) N ;
    - core_leaf_0_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 17400 45012 ) N ;
    - core_leaf_0_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 18480 45012 ) N ;
    - core_leaf_0_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 19560 45012 ) N ;
    - core_leaf_0_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 20640 45012 ) N ;
    - core_leaf_0_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 21720 45012 ) N ;
    - core_leaf_1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 20712 ) N ;
    - core_leaf_1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 15500 20712 ) N ;
    - core_leaf_1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 19000 20712 ) N ;
    - core_leaf_1_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 22500 20712 ) N ;
    - core_leaf_1_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 26000 20712 ) N ;
    - core_leaf_1_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 29500 20712 ) N ;
    - core_leaf_1_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 33000 20712 ) N ;
    - core_leaf_1_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 36500 20712 ) N ;
    - core_leaf_1_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 40000 20712 ) N ;
    - core_leaf_1_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 43500 20712 ) N ;
    - core_leaf_1_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 47000 20712 ) N ;
    - core_leaf_1_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 50500 20712 ) N ;
    - core_leaf_1_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 54000 20712 ) N ;
    - core_leaf_1_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 57500 20712 ) N ;
    - core_leaf_1_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 61000 20712 ) N ;
    - core_leaf_1_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 64500 20712 ) N ;
    - core_leaf_1_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 68000 20712 ) N ;
    - core_leaf_1_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 71500 20712 ) N ;
    - core_leaf_1_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 75000 20712 ) N ;
    - core_leaf_1_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 78500 20712 ) N ;
    - core_leaf_1_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 82000 20712 ) N ;
    - core_leaf_1_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 85500 20712 ) N ;
    - core_leaf_1_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 89000 20712 ) N ;
    - core_leaf_1_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 92500 20712 ) N ;
    - core_leaf_1_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 12000 18012 ) N ;
    - core_leaf_1_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 15500 18012 ) N ;
    - core_leaf_1_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 19000 18012 ) N ;
    - core_leaf_1_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 22500 18012 ) N ;
    - core_leaf_1_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 26000 18012 ) N ;
    - core_leaf_1_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 29500 18012 ) N ;
    - core_leaf_1_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 33000 18012 ) N ;
    - core_leaf_1_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 36500 18012 ) N ;
    - core_leaf_1_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 40000 18012 ) N ;
    - core_leaf_1_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 43500 18012 ) N ;
    - core_leaf_1_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 47000 18012 ) N ;
    - core_leaf_1_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 50500 18012 ) N ;
    - core_leaf_1_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 54000 18012 ) N ;
    - core_leaf_1_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 57500 18012 ) N ;
    - core_leaf_1_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 61000 18012 ) N ;
    - core_leaf_1_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 64500 18012 ) N ;
    - core_leaf_1_flop40 SDFHx1_ASAP7_75t_R + PLACED ( 68000 18012 ) N ;
    - core_leaf_1_flop41 SDFHx1_ASAP7_75t_R + PLACED ( 71500 18012 ) N ;
    - core_leaf_1_flop42 SDFHx1_ASAP7_75t_R + PLACED ( 75000 18012 ) N ;
    - core_leaf_1_flop43 SDFHx1_ASAP7_75t_R + PLACED ( 78500 18012 ) N ;
    - core_leaf_1_flop44 SDFHx1_ASAP7_75t_R + PLACED ( 82000 18012 ) N ;
    - core_leaf_1_flop45 SDFHx1_ASAP7_75t_R + PLACED ( 85500 18012 ) N ;
    - core_leaf_1_flop46 SDFHx1_ASAP7_75t_R + PLACED ( 89000 18012 ) N ;
    - core_leaf_1_flop47 SDFHx1_ASAP7_75t_R + PLACED ( 92500 18012 ) N ;
    - link_root BUFx4f_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - link_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 5700 ) N ;
    - link_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5080 5700 ) N ;
    - link_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 6160 5700 ) N ;
    - link_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 7240 5700 ) N ;
    - link_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 8320 5700 ) N ;
    - link_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 9400 5700 ) N ;
    - link_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 10480 5700 ) N ;
    - link_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 11560 5700 ) N ;
END COMPONENTS
PINS 218 ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - link_rst_n + NET link_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3216 ) N ;
    - syn_valid + NET syn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3432 ) N ;
    - syn_ready + NET syn_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3648 ) N ;
    - syn_data[0] + NET syn_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3864 ) N ;
    - syn_data[1] + NET syn_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4080 ) N ;
    - syn_data[2] + NET syn_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4296 ) N ;
    - syn_data[3] + NET syn_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4512 ) N ;
    - syn_data[4] + NET syn_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4728 ) N ;
    - syn_data[5] + NET syn_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4944 ) N ;
    - syn_data[6] + NET syn_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5160 ) N ;
    - syn_data[7] + NET syn_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5376 ) N ;
    - syn_data[8] + NET syn_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5592 ) N ;
    - syn_data[9] + NET syn_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5808 ) N ;
    - syn_data[10] + NET syn_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6024 ) N ;
    - syn_data[11] + NET syn_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6240 ) N ;
    - syn_data[12] + NET syn_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6456 ) N ;
    - syn_data[13] + NET syn_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6672 ) N ;
    - syn_data[14] + NET syn_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6888 ) N ;
    - syn_data[15] + NET syn_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7104 ) N ;
    - syn_data[16] + NET syn_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7320 ) N ;
    - syn_data[17] + NET syn_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7536 ) N ;
    - syn_data[18] + NET syn_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7752 ) N ;
    - syn_data[19] + NET syn_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7968 ) N ;
    - syn_data[20] + NET syn_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8184 ) N ;
    - syn_data[21] + NET syn_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8400 ) N ;
    - syn_data[22] + NET syn_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8616 ) N ;
    - syn_data[23] + NET syn_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8832 ) N ;
    - syn_data[24] + NET syn_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9048 ) N ;
    - syn_data[25] + NET syn_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9264 ) N ;
    - syn_data[26] + NET syn_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9480 ) N ;
    - syn_data[27] + NET syn_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9696 ) N ;
    - syn_data[28] + NET syn_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9912 ) N ;
    - syn_data[29] + NET syn_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10128 ) N ;
    - syn_data[30] + NET syn_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10344 ) N ;
    - syn_data[31] + NET syn_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10560 ) N ;
    - syn_data[32] + NET syn_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10776 ) N ;
    - syn_data[33] + NET syn_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10992 ) N ;
    - syn_data[34] + NET syn_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11208 ) N ;
    - syn_data[35] + NET syn_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11424 ) N ;
    - syn_data[36] + NET syn_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11640 ) N ;
    - syn_data[37] + NET syn_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11856 ) N ;
    - syn_data[38] + NET syn_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12072 ) N ;
    - syn_data[39] + NET syn_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12288 ) N ;
    - syn_data[40] + NET syn_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12504 ) N ;
    - syn_data[41] + NET syn_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12720 ) N ;
    - syn_data[42] + NET syn_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12936 ) N ;
    - syn_data[43] + NET syn_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13152 ) N ;
    - syn_data[44] + NET syn_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13368 ) N ;
    - syn_data[45] + NET syn_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13584 ) N ;
    - syn_data[46] + NET syn_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13800 ) N ;
    - syn_data[47] + NET syn_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14016 ) N ;
    - syn_data[48] + NET syn_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14232 ) N ;
    - syn_data[49] + NET syn_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14448 ) N ;
    - syn_data[50] + NET syn_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14664 ) N ;
    - syn_data[51] + NET syn_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 14880 ) N ;
    - syn_data[52] + NET syn_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15096 ) N ;
    - syn_data[53] + NET syn_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15312 ) N ;
    - syn_data[54] + NET syn_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15528 ) N ;
    - syn_data[55] + NET syn_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15744 ) N ;
    - syn_data[56] + NET syn_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15960 ) N ;
    - syn_data[57] + NET syn_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16176 ) N ;
    - syn_data[58] + NET syn_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16392 ) N ;
    - syn_data[59] + NET syn_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16608 ) N ;
    - syn_data[60] + NET syn_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16824 ) N ;
    - syn_data[61] + NET syn_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 17040 ) N ;
    - syn_data[62] + NET syn_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 17256 ) N ;
    - syn_data[63] + NET syn_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 17472 ) N ;
    - syn_data[64] + NET syn_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 17688 ) N ;
    - syn_data[65] + NET syn_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 17904 ) N ;
    - syn_data[66] + NET syn_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 18120 ) N ;
    - syn_data[67] + NET syn_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 18336 ) N ;
    - syn_data[68] + NET syn_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 18552 ) N ;
    - syn_data[69] + NET syn_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 18768 ) N ;
    - syn_data[70] + NET syn_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 18984 ) N ;
    - syn_data[71] + NET syn_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 19200 ) N ;
    - syn_data[72] + NET syn_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 19416 ) N ;
    - syn_data[73] + NET syn_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 19632 ) N ;
    - syn_data[74] + NET syn_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 19848 ) N ;
    - syn_data[75] + NET syn_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20064 ) N ;
    - syn_data[76] + NET syn_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20280 ) N ;
    - syn_data[77] + NET syn_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20496 ) N ;
    - syn_data[78] + NET syn_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20712 ) N ;
    - syn_data[79] + NET syn_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20928 ) N ;
    - syn_data[80] + NET syn_data[80] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21144 ) N ;
    - syn_data[81] + NET syn_data[81] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21360 ) N ;
    - syn_data[82] + NET syn_data[82] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21576 ) N ;
    - syn_data[83] + NET syn_data[83] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21792 ) N ;
    - syn_data[84] + NET syn_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22008 ) N ;
    - syn_data[85] + NET syn_data[85] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22224 ) N ;
    - syn_data[86] + NET syn_data[86] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22440 ) N ;
    - syn_data[87] + NET syn_data[87] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22656 ) N ;
    - syn_data[88] + NET syn_data[88] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22872 ) N ;
    - syn_data[89] + NET syn_data[89] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 23088 ) N ;
    - syn_data[90] + NET syn_data[90] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 23304 ) N ;
    - syn_data[91] + NET syn_data[91] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 23520 ) N ;
    - syn_data[92] + NET syn_data[92] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 23736 ) N ;
    - syn_data[93] + NET syn_data[93] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 23952 ) N ;
    - syn_data[94] + NET syn_data[94] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 24168 ) N ;
    - syn_data[95] + NET syn_data[95] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 24384 ) N ;
    - syn_data[96] + NET syn_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 24600 ) N ;
    - syn_data[97] + NET syn_data[97] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 24816 ) N ;
    - syn_data[98] + NET syn_data[98] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25032 ) N ;
    - syn_data[99] + NET syn_data[99] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25248 ) N ;
    - syn_data[100] + NET syn_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25464 ) N ;
    - syn_data[101] + NET syn_data[101] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25680 ) N ;
    - syn_data[102] + NET syn_data[102] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25896 ) N ;
    - syn_data[103] + NET syn_data[103] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26112 ) N ;
    - syn_data[104] + NET syn_data[104] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26328 ) N ;
    - syn_data[105] + NET syn_data[105] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26544 ) N ;
    - syn_data[106] + NET syn_data[106] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26760 ) N ;
    - syn_data[107] + NET syn_data[107] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26976 ) N ;
    - syn_data[108] + NET syn_data[108] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 27192 ) N ;
    - syn_data[109] + NET syn_data[109] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 27408 ) N ;
    - syn_data[110] + NET syn_data[110] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 27624 ) N ;
    - syn_data[111] + NET syn_data[111] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 27840 ) N ;
    - syn_data[112] + NET syn_data[112] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28056 ) N ;
    - syn_data[113] + NET syn_data[113] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28272 ) N ;
    - syn_data[114] + NET syn_data[114] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28488 ) N ;
    - syn_data[115] + NET syn_data[115] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28704 ) N ;
    - syn_data[116] + NET syn_data[116] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28920 ) N ;
    - syn_data[117] + NET syn_data[117] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 29136 ) N ;
    - syn_data[118] + NET syn_data[118] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 29352 ) N ;
    - syn_data[119] + NET syn_data[119] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 29568 ) N ;
    - syn_data[120] + NET syn_data[120] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 29784 ) N ;
    - syn_data[121] + NET syn_data[121] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - syn_data[122] + NET syn_data[122] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30216 ) N ;
    - syn_data[123] + NET syn_data[123] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30432 ) N ;
    - syn_data[124] + NET syn_data[124] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30648 ) N ;
    - syn_data[125] + NET syn_data[125] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30864 ) N ;
    - syn_data[126] + NET syn_data[126] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31080 ) N ;
    - syn_data[127] + NET syn_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31296 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31512 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31728 ) N ;
    - clu_valid + NET clu_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31944 ) N ;
    - clu_ready + NET clu_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 32160 ) N ;
    - clu_data[0] + NET clu_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 32376 ) N ;
    - clu_data[1] + NET clu_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 32592 ) N ;
    - clu_data[2] + NET clu_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 32808 ) N ;
    - clu_data[3] + NET clu_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33024 ) N ;
    - clu_data[4] + NET clu_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33240 ) N ;
    - clu_data[5] + NET clu_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33456 ) N ;
    - clu_data[6] + NET clu_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33672 ) N ;
    - clu_data[7] + NET clu_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33888 ) N ;
    - clu_data[8] + NET clu_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 34104 ) N ;
    - clu_data[9] + NET clu_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 34320 ) N ;
    - clu_data[10] + NET clu_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 34536 ) N ;
    - clu_data[11] + NET clu_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 34752 ) N ;
    - clu_data[12] + NET clu_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 34968 ) N ;
    - clu_data[13] + NET clu_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 35184 ) N ;
    - clu_data[14] + NET clu_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 35400 ) N ;
    - clu_data[15] + NET clu_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 35616 ) N ;
    - clu_data[16] + NET clu_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 35832 ) N ;
    - clu_data[17] + NET clu_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 36048 ) N ;
    - clu_data[18] + NET clu_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 36264 ) N ;
    - clu_data[19] + NET clu_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 36480 ) N ;
    - clu_data[20] + NET clu_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 36696 ) N ;
    - clu_data[21] + NET clu_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 36912 ) N ;
    - clu_data[22] + NET clu_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37128 ) N ;
    - clu_data[23] + NET clu_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37344 ) N ;
    - clu_data[24] + NET clu_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37560 ) N ;
    - clu_data[25] + NET clu_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37776 ) N ;
    - clu_data[26] + NET clu_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37992 ) N ;
    - clu_data[27] + NET clu_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 38208 ) N ;
    - clu_data[28] + NET clu_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 38424 ) N ;
    - clu_data[29] + NET clu_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 38640 ) N ;
    - clu_data[30] + NET clu_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 38856 ) N ;
    - clu_data[31] + NET clu_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39072 ) N ;
    - clu_data[32] + NET clu_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39288 ) N ;
    - clu_data[33] + NET clu_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39504 ) N ;
    - clu_data[34] + NET clu_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39720 ) N ;
    - clu_data[35] + NET clu_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39936 ) N ;
    - clu_data[36] + NET clu_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40152 ) N ;
    - clu_data[37] + NET clu_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40368 ) N ;
    - clu_data[38] + NET clu_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40584 ) N ;
    - clu_data[39] + NET clu_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40800 ) N ;
    - clu_data[40] + NET clu_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41016 ) N ;
    - clu_data[41] + NET clu_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41232 ) N ;
    - clu_data[42] + NET clu_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41448 ) N ;
    - clu_data[43] + NET clu_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41664 ) N ;
    - clu_data[44] + NET clu_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 41880 ) N ;
    - clu_data[45] + NET clu_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42096 ) N ;
    - clu_data[46] + NET clu_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42312 ) N ;
    - clu_data[47] + NET clu_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42528 ) N ;
    - clu_data[48] + NET clu_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42744 ) N ;
    - clu_data[49] + NET clu_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42960 ) N ;
    - clu_data[50] + NET clu_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 43176 ) N ;
    - clu_data[51] + NET clu_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 43392 ) N ;
    - clu_data[52] + NET clu_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 43608 ) N ;
    - clu_data[53] + NET clu_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 43824 ) N ;
    - clu_data[54] + NET clu_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 44040 ) N ;
    - clu_data[55] + NET clu_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 44256 ) N ;
    - clu_data[56] + NET clu_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 44472 ) N ;
    - clu_data[57] + NET clu_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 44688 ) N ;
    - clu_data[58] + NET clu_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 44904 ) N ;
    - clu_data[59] + NET clu_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45120 ) N ;
    - clu_data[60] + NET clu_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45336 ) N ;
    - clu_data[61] + NET clu_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45552 ) N ;
    - clu_data[62] + NET clu_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45768 ) N ;
    - clu_data[63] + NET clu_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45984 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 46200 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 46416 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 46632 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 46848 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47064 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47280 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47496 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47712 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47928 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 48144 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 48360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 48576 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 48792 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 49008 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 49224 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 49440 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 49656 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 49872 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( core_root A ) ;
    - core_trunk ( core_root Y ) ( core_leaf_0 A ) ( core_leaf_1 A ) ;
    - core_leaf_0 ( core_leaf_0 Y ) ( core_leaf_0_flop0 CLK ) ( core_leaf_0_flop1 CLK ) ( core_leaf_0_flop2 CLK ) ( core_leaf_0_flop3 CLK ) ( core_leaf_0_flop4 CLK ) ( core_leaf_0_flop5 CLK ) ( core_leaf_0_flop6 CLK ) ( core_leaf_0_flop7 CLK ) ( core_leaf_0_flop8 CLK ) ( core_leaf_0_flop9 CLK ) ( core_leaf_0_flop10 CLK ) ( core_leaf_0_flop11 CLK ) ( core_leaf_0_flop12 CLK ) ( core_leaf_0_flop13 CLK ) ( core_leaf_0_flop14 CLK ) ( core_leaf_0_flop15 CLK ) ( core_leaf_0_flop16 CLK ) ( core_leaf_0_flop17 CLK ) ( core_leaf_0_flop18 CLK ) ( core_leaf_0_flop19 CLK ) ;
    - core_leaf_1 ( core_leaf_1 Y ) ( core_leaf_1_flop0 CLK ) ( core_leaf_1_flop1 CLK ) ( core_leaf_1_flop2 CLK ) ( core_leaf_1_flop3 CLK ) ( core_leaf_1_flop4 CLK ) ( core_leaf_1_flop5 CLK ) ( core_leaf_1_flop6 CLK ) ( core_leaf_1_flop7 CLK ) ( core_leaf_1_flop8 CLK ) ( core_leaf_1_flop9 CLK ) ( core_leaf_1_flop10 CLK ) ( core_leaf_1_flop11 CLK ) ( core_leaf_1_flop12 CLK ) ( core_leaf_1_flop13 CLK ) ( core_leaf_1_flop14 CLK ) ( core_leaf_1_flop15 CLK ) ( core_leaf_1_flop16 CLK ) ( core_leaf_1_flop17 CLK ) ( core_leaf_1_flop18 CLK ) ( core_leaf_1_flop19 CLK ) ( core_leaf_1_flop20 CLK ) ( core_leaf_1_flop21 CLK ) ( core_leaf_1_flop22 CLK ) ( core_leaf_1_flop23 CLK ) ( core_leaf_1_flop24 CLK ) ( core_leaf_1_flop25 CLK ) ( core_leaf_1_flop26 CLK ) ( core_leaf_1_flop27 CLK ) ( core_leaf_1_flop28 CLK ) ( core_leaf_1_flop29 CLK ) ( core_leaf_1_flop30 CLK ) ( core_leaf_1_flop31 CLK ) ( core_leaf_1_flop32 CLK ) ( core_leaf_1_flop33 CLK ) ( core_leaf_1_flop34 CLK ) ( core_leaf_1_flop35 CLK ) ( core_leaf_1_flop36 CLK ) ( core_leaf_1_flop37 CLK ) ( core_leaf_1_flop38 CLK ) ( core_leaf_1_flop39 CLK ) ( core_leaf_1_flop40 CLK ) ( core_leaf_1_flop41 CLK ) ( core_leaf_1_flop42 CLK ) ( core_leaf_1_flop43 CLK ) ( core_leaf_1_flop44 CLK ) ( core_leaf_1_flop45 CLK ) ( core_leaf_1_flop46 CLK ) ( core_leaf_1_flop47 CLK ) ;
    - link_clk ( PIN link_clk ) ( link_root A ) ;
    - link_leaf ( link_root Y ) ( link_flop0 CLK ) ( link_flop1 CLK ) ( link_flop2 CLK ) ( link_flop3 CLK ) ( link_flop4 CLK ) ( link_flop5 CLK ) ( link_flop6 CLK ) ( link_flop7 CLK ) ;
    - core_path ( core_leaf_0_flop0 QN ) ( core_leaf_1_flop0 D ) ;
    - link_path ( link_flop0 QN ) ( link_flop1 D ) ;
END NETS
END DESIGN
