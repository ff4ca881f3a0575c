VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pea_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2044800 166320 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 4240 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 4240 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 1000320 3780 ) N ;
    - flop_scan sg13g2_sdfrbpq_1 + PLACED ( 500160 3780 ) N ;
    - flop_plain sg13g2_dfrbpq_1 + PLACED ( 600000 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1022400 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20160 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2024640 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20640 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2025120 360 ) N ;
    - sw_w_in[0] + NET sw_w_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2044440 99120 ) N ;
    - sw_e_out[0] + NET sw_e_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 99120 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( flop_scan CLK ) ( flop_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_scan SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_scan Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_plain D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_plain Q ) + USE SIGNAL ;
    - sw_w_in[0] ( PIN sw_w_in[0] ) + USE SIGNAL ;
    - sw_e_out[0] ( PIN sw_e_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
