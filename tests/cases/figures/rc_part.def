# Cut from the routed csm_part by tests/cases/figures/make_fixtures.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149040 100710 ) ;
VIAS 9 ;
    - via1_2_146880_18_1_4080_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4080  ;
    - via1_2_63936_18_1_1776_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1776  ;
    - via1_2_110700_18_1_3075_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3075  ;
    - via1_2_45900_18_1_1275_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1275  ;
    - via1_2_64044_18_1_1779_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1779  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 32 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_1
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_2
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_3
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_4
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_5
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_6
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_7
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_8
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_9
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_10
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_11
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_12
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_13
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_14
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_15
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_16
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_17
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_18
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_19
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_20
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_21
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_22
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_23
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_24
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_25
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_26
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_27
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_28
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_29
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_30
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
    - CTS_NDR_31
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 71 ;
    - _34983_ NOR3x1_ASAP7_75t_R + PLACED ( 70524 51300 ) N ;
    - _35084_ XNOR2x2_ASAP7_75t_R + PLACED ( 70794 51030 ) FS ;
    - _35090_ OA21x2_ASAP7_75t_R + PLACED ( 70416 51030 ) FS ;
    - _36180_ XNOR2x2_ASAP7_75t_R + PLACED ( 69282 1350 ) FS ;
    - _40957_ AO21x1_ASAP7_75t_R + PLACED ( 104706 43200 ) N ;
    - _40958_ NAND2x1_ASAP7_75t_R + PLACED ( 103140 48330 ) FS ;
    - _41087_ NOR2x1_ASAP7_75t_R + PLACED ( 90180 48600 ) N ;
    - _42617_ AO21x1_ASAP7_75t_R + PLACED ( 92286 35640 ) N ;
    - _42708_ NAND2x1_ASAP7_75t_R + PLACED ( 92394 34830 ) FS ;
    - _42834_ NAND2x1_ASAP7_75t_R + PLACED ( 81054 39150 ) FS ;
    - _43942_ INVx1_ASAP7_75t_R + PLACED ( 80892 39150 ) FS ;
    - _44313_ INVx1_ASAP7_75t_R + PLACED ( 89856 34560 ) N ;
    - _45602_ NOR2x2_ASAP7_75t_R + PLACED ( 40932 88560 ) N ;
    - _45909_ INVx1_ASAP7_75t_R + PLACED ( 61452 27810 ) FS ;
    - _46816_ AO21x1_ASAP7_75t_R + PLACED ( 52920 61020 ) N ;
    - _46817_ OA21x2_ASAP7_75t_R + PLACED ( 53676 59940 ) N ;
    - _47315_ OAI22x1_ASAP7_75t_R + PLACED ( 63018 59130 ) FS ;
    - _47316_ OR4x1_ASAP7_75t_SL + PLACED ( 63180 58590 ) FS ;
    - _47410_ OR4x1_ASAP7_75t_SL + PLACED ( 61020 58590 ) FS ;
    - _47412_ OAI22x1_ASAP7_75t_R + PLACED ( 60642 58860 ) N ;
    - _47617_ OAI22x1_ASAP7_75t_R + PLACED ( 49896 38610 ) FS ;
    - _47619_ OR4x1_ASAP7_75t_SL + PLACED ( 50166 38070 ) FS ;
    - _47681_ OR2x2_ASAP7_75t_L + PLACED ( 65826 39150 ) FS ;
    - _48164_ OR4x1_ASAP7_75t_SL + PLACED ( 49680 38340 ) N ;
    - _48167_ OAI22x1_ASAP7_75t_R + PLACED ( 50058 38340 ) N ;
    - _48222_ NOR2x1_ASAP7_75t_R + PLACED ( 65718 38880 ) N ;
    - _52789_ XNOR2x2_ASAP7_75t_R + PLACED ( 34884 1350 ) FS ;
    - _57878_ XNOR2x2_ASAP7_75t_R + PLACED ( 26460 35370 ) FS ;
    - _57902_ XOR2x2_ASAP7_75t_R + PLACED ( 28080 34830 ) FS ;
    - _58039_ MAJx2_ASAP7_75t_R + PLACED ( 28296 34560 ) N ;
    - _58040_ AOI21x1_ASAP7_75t_R + PLACED ( 28404 35100 ) N ;
    - _64534_ AND3x1_ASAP7_75t_R + PLACED ( 65880 25110 ) FS ;
    - _64558_ AND3x1_ASAP7_75t_R + PLACED ( 66042 17010 ) FS ;
    - _64705_ AND3x1_ASAP7_75t_R + PLACED ( 71226 16740 ) N ;
    - _64771_ AND3x1_ASAP7_75t_R + PLACED ( 93582 15660 ) N ;
    - clkbuf_leaf_3_core_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 49194 89910 ) FS ;
    - delaybuf_3_core_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40662 88830 ) FS ;
    - g_lane\[0\].u_lane.rotated_i\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 65502 18090 ) FS ;
    - g_lane\[2\].u_lane.cosine_product_2\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 46980 1620 ) N ;
    - g_lane\[3\].u_lane.rotated_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 69660 24840 ) N ;
    - g_lane\[3\].u_lane.rotated_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 65502 18630 ) FS ;
    - g_lane\[7\].u_lane.sine_1\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 52920 14580 ) N ;
    - g_lane\[7\].u_lane.sine_1\[9\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 49950 14310 ) FS ;
    - g_lane\[8\].u_lane.rotated_i\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 48762 34560 ) N ;
    - g_lane\[8\].u_lane.rotated_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 48978 36180 ) N ;
    - hold10332 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 47304 98010 ) FS ;
    - hold8589 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 45252 99360 ) N ;
    - place5497 BUFx3_ASAP7_75t_L + SOURCE TIMING + PLACED ( 19224 94230 ) FS ;
    - place5498 BUFx6f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 91962 94770 ) FS ;
    - place5618 BUFx5_ASAP7_75t_L + SOURCE TIMING + PLACED ( 125658 79380 ) N ;
    - place5619 BUFx6f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35856 87750 ) FS ;
    - place5665 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 38178 80460 ) N ;
    - place5666 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 64638 89370 ) FS ;
    - place5668 BUFx3_ASAP7_75t_L + SOURCE TIMING + PLACED ( 84024 81000 ) N ;
    - place5744 BUFx5_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20520 85860 ) N ;
    - place6232 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 21924 27270 ) FS ;
    - place6344 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 45360 39690 ) FS ;
    - place6524 BUFx3_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30780 14850 ) FS ;
    - place6526 BUFx5_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30132 14850 ) FS ;
    - place6915 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 90774 59130 ) FS ;
    - place7098 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 66582 25920 ) N ;
    - u_bank0.u_macro fakeram_256x64 + FIXED ( 1296 56160 ) FN ;
    - u_bank1.u_macro fakeram_256x64 + FIXED ( 1296 12960 ) FN ;
    - u_directory.u_macro fakeram7_128x64 + FIXED ( 66096 77760 ) N ;
    - u_request.row_middle\[43\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 87048 50490 ) FS ;
    - u_request.row_newest\[63\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 25596 55890 ) FS ;
    - u_store.g_entry\[2\].u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 63882 91800 ) N ;
    - u_store.g_entry\[7\].u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 63936 91260 ) N ;
    - u_tree0.middle_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 69552 45090 ) FS ;
    - u_tree1.middle_q\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 69714 44550 ) FS ;
    - u_unpack.waiting_entry\[181\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 87858 51570 ) FS ;
END COMPONENTS
NETS 21 ;
    - _00002_ ( g_lane\[2\].u_lane.cosine_product_2\[11\]$_DFF_P_ D ) ( _52789_ Y ) + USE SIGNAL
      + ROUTED M3 ( 43029 1500 ) ( * 1575 )
      NEW M4 ( 43029 1500 ) ( 43569 * )
      NEW M3 ( 43569 1305 ) ( * 1500 )
      NEW M3 ( 37593 1233 ) ( * 1395 )
      NEW M2 ( 37593 1233 ) ( 39105 * )
      NEW M3 ( 39105 1233 ) ( * 1467 )
      NEW M2 ( 39105 1467 ) ( 39933 * )
      NEW M3 ( 39933 1467 ) ( * 1575 )
      NEW M2 ( 39933 1575 ) ( 43029 * )
      NEW M3 ( 45225 1305 ) ( * 1836 )
      NEW M4 ( 45225 1836 ) ( 45837 * )
      NEW M3 ( 45837 1836 ) ( * 1845 )
      NEW M2 ( 45837 1845 ) ( 47025 * )
      NEW M3 ( 47025 1737 ) ( * 1845 )
      NEW M2 ( 47025 1737 ) ( 47277 * 0 )
      NEW M2 ( 43569 1305 ) ( 45225 * )
      NEW M2 ( 35433 1395 ) ( 37593 * )
      NEW M2 ( 43029 1575 ) VIA23
      NEW M3 ( 43029 1500 ) VIA34
      NEW M3 ( 43569 1500 ) VIA34
      NEW M2 ( 43569 1305 ) VIA23
      NEW M2 ( 37593 1395 ) VIA23
      NEW M2 ( 37593 1233 ) VIA23
      NEW M2 ( 39105 1233 ) VIA23
      NEW M2 ( 39105 1467 ) VIA23
      NEW M2 ( 39933 1467 ) VIA23
      NEW M2 ( 39933 1575 ) VIA23
      NEW M2 ( 45225 1305 ) VIA23
      NEW M3 ( 45225 1836 ) VIA34
      NEW M3 ( 45837 1836 ) VIA34
      NEW M2 ( 45837 1845 ) VIA23
      NEW M2 ( 47025 1845 ) VIA23
      NEW M2 ( 47025 1737 ) VIA23
      NEW M1 ( 35433 1395 ) VIA12 ;
    - _00438_ ( g_lane\[7\].u_lane.sine_1\[9\]$_SDFF_PP0_ SI ) ( place6526 A ) ( place6524 A ) ( g_lane\[7\].u_lane.sine_1\[10\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M3 ( 47349 15228 ) ( * 15345 )
      NEW M4 ( 47349 15228 ) ( 50445 * )
      NEW M3 ( 50445 14265 ) ( * 14463 )
      NEW M3 ( 50445 14463 ) ( * 15228 )
      NEW M3 ( 52893 14265 ) ( * 14412 )
      NEW M2 ( 50445 14265 ) ( 52893 * )
      NEW M2 ( 30825 14931 ) ( 31005 * )
      NEW M3 ( 31005 14931 ) ( * 15075 )
      NEW M2 ( 31005 15075 ) ( 32589 * )
      NEW M3 ( 32589 15075 ) ( * 15165 )
      NEW M2 ( 30177 14931 ) ( 30825 * )
      NEW M3 ( 53073 14391 ) ( * 14412 )
      NEW M2 ( 53073 14391 ) ( 54225 * )
      NEW M3 ( 54225 14391 ) ( * 14625 )
      NEW M4 ( 52893 14412 ) ( 53073 * )
      NEW M3 ( 33129 15165 ) ( * 15345 )
      NEW M2 ( 33129 15345 ) ( 36297 * )
      NEW M3 ( 36297 15273 ) ( * 15345 )
      NEW M2 ( 36297 15273 ) ( 36981 * )
      NEW M3 ( 36981 15273 ) ( * 15345 )
      NEW M2 ( 32589 15165 ) ( 33129 * )
      NEW M2 ( 36981 15345 ) ( 47349 * )
      NEW M2 ( 47349 15345 ) VIA23
      NEW M3 ( 47349 15228 ) VIA34
      NEW M3 ( 50445 15228 ) VIA34
      NEW M2 ( 50445 14463 ) VIA23
      NEW M2 ( 50445 14265 ) VIA23
      NEW M2 ( 52893 14265 ) VIA23
      NEW M3 ( 52893 14412 ) VIA34
      NEW M1 ( 30825 14931 ) VIA12
      NEW M2 ( 31005 14931 ) VIA23
      NEW M2 ( 31005 15075 ) VIA23
      NEW M2 ( 32589 15075 ) VIA23
      NEW M2 ( 32589 15165 ) VIA23
      NEW M1 ( 30177 14931 ) VIA12
      NEW M3 ( 53073 14412 ) VIA34
      NEW M2 ( 53073 14391 ) VIA23
      NEW M2 ( 54225 14391 ) VIA23
      NEW M1 ( 54225 14625 ) VIA12
      NEW M2 ( 54225 14625 ) VIA23
      NEW M2 ( 33129 15165 ) VIA23
      NEW M2 ( 33129 15345 ) VIA23
      NEW M2 ( 36297 15345 ) VIA23
      NEW M2 ( 36297 15273 ) VIA23
      NEW M2 ( 36981 15273 ) VIA23
      NEW M2 ( 36981 15345 ) VIA23
      NEW M2 ( 54225 14625 ) RECT ( -23 -9 0 9 )  ;
    - _01750_ ( g_lane\[3\].u_lane.rotated_q\[0\]$_DFF_P_ D ) ( _36180_ Y ) + USE SIGNAL
      + ROUTED M2 ( 70029 6057 ) ( 70101 * )
      NEW M2 ( 70029 24525 ) ( 70101 * )
      NEW M3 ( 70029 24525 ) ( * 24957 )
      NEW M2 ( 69849 1575 ) ( 70029 * )
      NEW M3 ( 70029 1575 ) ( * 6057 )
      NEW M3 ( 70101 6057 ) ( * 24525 )
      NEW M2 ( 70029 6057 ) VIA23
      NEW M2 ( 70101 6057 ) VIA23
      NEW M2 ( 70101 24525 ) VIA23
      NEW M2 ( 70029 24525 ) VIA23
      NEW M2 ( 70029 24957 ) VIA23
      NEW M2 ( 70029 1575 ) VIA23
      NEW M1 ( 69849 1575 ) VIA12 ;
    - _03767_ ( g_lane\[8\].u_lane.rotated_i\[11\]$_DFF_P_ SI ) ( g_lane\[8\].u_lane.rotated_q\[6\]$_DFF_P_ QN ) ( _48167_ A2 ) ( _48164_ C ) ( _47619_ C ) ( _47617_ A2 ) + USE SIGNAL
      + ROUTED M3 ( 50517 37881 ) ( * 38457 )
      NEW M2 ( 50517 37881 ) ( 50697 * )
      NEW M2 ( 50337 38691 ) ( 50517 * )
      NEW M3 ( 50517 38457 ) ( * 38691 )
      NEW M2 ( 50355 38151 ) ( 50373 * )
      NEW M3 ( 50373 37881 ) ( * 38151 )
      NEW M2 ( 50373 37881 ) ( 50517 * )
      NEW M2 ( 49833 38457 ) ( 49869 * )
      NEW M3 ( 49833 38457 ) ( * 38655 )
      NEW M2 ( 49833 38655 ) ( 50517 * )
      NEW M2 ( 50265 36225 ) ( 50301 * )
      NEW M3 ( 50265 34677 ) ( * 36225 )
      NEW M2 ( 49329 34677 0 ) ( 50265 * )
      NEW M4 ( 50445 37020 ) ( 50697 * )
      NEW M3 ( 50445 36225 ) ( * 37020 )
      NEW M2 ( 50301 36225 ) ( 50445 * )
      NEW M3 ( 50697 37020 ) ( * 37881 )
      NEW M1 ( 50517 38457 ) VIA12
      NEW M2 ( 50517 38457 ) VIA23
      NEW M2 ( 50517 37881 ) VIA23
      NEW M2 ( 50697 37881 ) VIA23
      NEW M1 ( 50337 38691 ) VIA12
      NEW M2 ( 50517 38691 ) VIA23
      NEW M1 ( 50355 38151 ) VIA12
      NEW M2 ( 50373 38151 ) VIA23
      NEW M2 ( 50373 37881 ) VIA23
      NEW M1 ( 49869 38457 ) VIA12
      NEW M2 ( 49833 38457 ) VIA23
      NEW M2 ( 49833 38655 ) VIA23
      NEW M2 ( 50517 38655 ) VIA23
      NEW M1 ( 50301 36225 ) VIA12
      NEW M2 ( 50265 36225 ) VIA23
      NEW M2 ( 50265 34677 ) VIA23
      NEW M3 ( 50697 37020 ) VIA34
      NEW M3 ( 50445 37020 ) VIA34
      NEW M2 ( 50445 36225 ) VIA23
      NEW M2 ( 50517 38457 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 50517 38655 ) RECT ( -9 -23 9 0 )  ;
    - _04259_ ( g_lane\[0\].u_lane.rotated_i\[2\]$_DFF_P_ SI ) ( g_lane\[3\].u_lane.rotated_q\[4\]$_DFF_P_ QN ) ( _48222_ B ) ( _47681_ B ) + USE SIGNAL
      + ROUTED M3 ( 66825 18540 ) ( * 18675 )
      NEW M4 ( 66033 18540 ) ( 66825 * )
      NEW M2 ( 65853 38961 ) ( 66033 * )
      NEW M3 ( 65853 38961 ) ( * 39231 )
      NEW M3 ( 66033 18243 ) ( * 38961 )
      NEW M2 ( 66033 18243 ) VIA23
      NEW M3 ( 66033 18540 ) VIA34
      NEW M3 ( 66825 18540 ) VIA34
      NEW M1 ( 66825 18675 ) VIA12
      NEW M2 ( 66825 18675 ) VIA23
      NEW M1 ( 65853 38961 ) VIA12
      NEW M2 ( 66033 38961 ) VIA23
      NEW M1 ( 65853 39231 ) VIA12
      NEW M2 ( 65853 39231 ) VIA23
      NEW M2 ( 65853 38961 ) VIA23
      NEW M3 ( 66033 18540 ) RECT ( -9 -20 9 0 ) 
      NEW M2 ( 66825 18675 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 65853 39231 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 65853 38961 ) RECT ( -23 -9 0 9 )  ;
    - _06391_ ( u_unpack.waiting_entry\[181\]$_DFF_P_ SI ) ( _42617_ A2 ) ( _42708_ B ) ( _44313_ A ) ( u_request.row_middle\[43\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 88425 50715 ) ( 88497 * )
      NEW M3 ( 88497 50607 ) ( * 50715 )
      NEW M2 ( 88497 50607 ) ( 88641 * )
      NEW M2 ( 88353 50715 ) ( 88425 * )
      NEW M3 ( 88425 50715 ) ( * 51723 )
      NEW M3 ( 88641 48555 ) ( * 50607 )
      NEW M2 ( 89217 40815 ) ( 89361 * )
      NEW M3 ( 89289 45513 ) ( * 48555 )
      NEW M2 ( 89217 45513 ) ( 89289 * )
      NEW M2 ( 88641 48555 ) ( 89289 * )
      NEW M4 ( 89361 36156 ) ( 89484 * )
      NEW M2 ( 92601 34947 ) ( 92637 * )
      NEW M3 ( 92601 34908 ) ( * 34947 )
      NEW M2 ( 92421 35721 ) ( 92637 * )
      NEW M3 ( 92637 34947 ) ( * 35721 )
      NEW M3 ( 89361 36156 ) ( * 40815 )
      NEW M3 ( 89217 40815 ) ( * 45513 )
      NEW M3 ( 89901 34785 ) ( * 34812 )
      NEW M4 ( 89484 34812 ) ( 89901 * )
      NEW M3 ( 89901 34812 ) ( * 34908 )
      NEW M5 ( 89484 34812 ) ( * 36156 )
      NEW M4 ( 89901 34908 ) ( 92601 * )
      NEW M2 ( 88425 50715 ) VIA23
      NEW M2 ( 88497 50715 ) VIA23
      NEW M2 ( 88497 50607 ) VIA23
      NEW M2 ( 88641 50607 ) VIA23
      NEW M1 ( 88353 50715 ) VIA12
      NEW M2 ( 88425 51723 ) VIA23
      NEW M2 ( 88641 48555 ) VIA23
      NEW M2 ( 89217 40815 ) VIA23
      NEW M2 ( 89361 40815 ) VIA23
      NEW M2 ( 89289 48555 ) VIA23
      NEW M2 ( 89289 45513 ) VIA23
      NEW M2 ( 89217 45513 ) VIA23
      NEW M4 ( 89484 36156 ) VIA45
      NEW M3 ( 89361 36156 ) VIA34
      NEW M1 ( 92637 34947 ) VIA12
      NEW M2 ( 92601 34947 ) VIA23
      NEW M3 ( 92601 34908 ) VIA34
      NEW M1 ( 92421 35721 ) VIA12
      NEW M2 ( 92637 35721 ) VIA23
      NEW M2 ( 92637 34947 ) VIA23
      NEW M1 ( 89901 34785 ) VIA12
      NEW M2 ( 89901 34785 ) VIA23
      NEW M3 ( 89901 34812 ) VIA34
      NEW M4 ( 89484 34812 ) VIA45
      NEW M3 ( 89901 34908 ) VIA34
      NEW M3 ( 88497 50607 ) RECT ( -9 -23 9 -14 ) 
      NEW M2 ( 92637 34947 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 89901 34785 ) RECT ( -23 -9 0 9 )  ;
    - _07024_ ( u_tree0.middle_q\[7\]$_DFF_P_ SI ) ( u_tree1.middle_q\[29\]$_DFF_P_ QN ) ( _35090_ A1 ) ( _35084_ A ) ( _34983_ B ) + USE SIGNAL
      + ROUTED M2 ( 70893 46665 ) ( 71037 * )
      NEW M3 ( 70137 45243 ) ( * 45405 )
      NEW M2 ( 70137 45405 ) ( 70713 * )
      NEW M3 ( 70713 45405 ) ( * 45477 )
      NEW M2 ( 70713 45477 ) ( 71037 * )
      NEW M3 ( 71037 44775 ) ( * 46665 )
      NEW M2 ( 70893 51111 ) ( 70929 * )
      NEW M2 ( 70821 51381 ) ( 70893 * )
      NEW M3 ( 70893 51111 ) ( * 51381 )
      NEW M2 ( 70443 51075 ) ( 70893 * )
      NEW M3 ( 70893 46665 ) ( * 51111 )
      NEW M2 ( 71037 46665 ) VIA23
      NEW M2 ( 70893 46665 ) VIA23
      NEW M2 ( 70137 45243 ) VIA23
      NEW M2 ( 70137 45405 ) VIA23
      NEW M2 ( 70713 45405 ) VIA23
      NEW M2 ( 70713 45477 ) VIA23
      NEW M2 ( 71037 45477 ) VIA23
      NEW M1 ( 71037 44775 ) VIA12
      NEW M2 ( 71037 44775 ) VIA23
      NEW M1 ( 70929 51111 ) VIA12
      NEW M2 ( 70893 51111 ) VIA23
      NEW M1 ( 70821 51381 ) VIA12
      NEW M2 ( 70893 51381 ) VIA23
      NEW M1 ( 70443 51075 ) VIA12
      NEW M2 ( 70893 51075 ) VIA23
      NEW M3 ( 71037 45477 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 71037 44775 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 70893 51075 ) RECT ( -9 -23 9 0 )  ;
    - _12894_ ( _41087_ B ) ( _40958_ B ) ( _40957_ Y ) + USE SIGNAL
      + ROUTED M2 ( 103383 48411 ) ( 103401 * )
      NEW M3 ( 103401 46215 ) ( * 48411 )
      NEW M2 ( 103401 46215 ) ( 104877 * )
      NEW M5 ( 102732 48396 ) ( * 48588 )
      NEW M4 ( 102732 48396 ) ( 103401 * )
      NEW M3 ( 104877 43425 ) ( * 46215 )
      NEW M3 ( 90297 48681 ) ( * 48684 )
      NEW M5 ( 97116 48492 ) ( * 48684 )
      NEW M4 ( 97116 48492 ) ( 100881 * )
      NEW M3 ( 100881 48492 ) ( * 48588 )
      NEW M4 ( 90297 48684 ) ( 97116 * )
      NEW M4 ( 100881 48588 ) ( 102732 * )
      NEW M2 ( 104877 43425 ) ( 104985 * )
      NEW M1 ( 103383 48411 ) VIA12
      NEW M2 ( 103401 48411 ) VIA23
      NEW M2 ( 103401 46215 ) VIA23
      NEW M2 ( 104877 46215 ) VIA23
      NEW M4 ( 102732 48588 ) VIA45
      NEW M4 ( 102732 48396 ) VIA45
      NEW M3 ( 103401 48396 ) VIA34
      NEW M2 ( 104877 43425 ) VIA23
      NEW M3 ( 90297 48684 ) VIA34
      NEW M1 ( 90297 48681 ) VIA12
      NEW M2 ( 90297 48681 ) VIA23
      NEW M4 ( 97116 48684 ) VIA45
      NEW M4 ( 97116 48492 ) VIA45
      NEW M3 ( 100881 48492 ) VIA34
      NEW M3 ( 100881 48588 ) VIA34
      NEW M1 ( 104985 43425 ) VIA12
      NEW M3 ( 103401 48396 ) RECT ( -9 -20 9 0 ) 
      NEW M3 ( 90297 48684 ) RECT ( -9 0 9 20 ) 
      NEW M2 ( 90297 48681 ) RECT ( 0 -9 23 9 )  ;
    - _17417_ ( _46817_ B ) ( _46816_ Y ) + USE SIGNAL
      + ROUTED M2 ( 53901 61065 ) ( 54009 * )
      NEW M3 ( 53901 61065 ) ( * 61245 )
      NEW M2 ( 53199 61245 ) ( 53901 * )
      NEW M2 ( 53901 60093 ) ( 54081 * )
      NEW M3 ( 54081 60093 ) ( * 60705 )
      NEW M2 ( 54009 60705 ) ( 54081 * )
      NEW M3 ( 54009 60705 ) ( * 61065 )
      NEW M2 ( 54009 61065 ) VIA23
      NEW M2 ( 53901 61065 ) VIA23
      NEW M2 ( 53901 61245 ) VIA23
      NEW M1 ( 53199 61245 ) VIA12
      NEW M1 ( 53901 60093 ) VIA12
      NEW M2 ( 54081 60093 ) VIA23
      NEW M2 ( 54081 60705 ) VIA23
      NEW M2 ( 54009 60705 ) VIA23 ;
    - _27579_ ( _58040_ A1 ) ( _58039_ B ) ( _57902_ A ) ( _57878_ Y ) + USE SIGNAL
      + ROUTED M2 ( 28557 35181 ) ( 28593 * )
      NEW M3 ( 28593 35181 ) ( * 35289 )
      NEW M2 ( 27909 35289 ) ( 28593 * )
      NEW M3 ( 27909 35289 ) ( * 35595 )
      NEW M2 ( 27009 35595 ) ( 27909 * )
      NEW M2 ( 28449 35019 ) ( 28593 * )
      NEW M3 ( 28593 35019 ) ( * 35181 )
      NEW M2 ( 28629 34749 ) ( 28665 * )
      NEW M3 ( 28665 34749 ) ( * 35019 )
      NEW M2 ( 28593 35019 ) ( 28665 * )
      NEW M1 ( 28557 35181 ) VIA12
      NEW M2 ( 28593 35181 ) VIA23
      NEW M2 ( 28593 35289 ) VIA23
      NEW M2 ( 27909 35289 ) VIA23
      NEW M2 ( 27909 35595 ) VIA23
      NEW M1 ( 27009 35595 ) VIA12
      NEW M1 ( 28449 35019 ) VIA12
      NEW M2 ( 28593 35019 ) VIA23
      NEW M1 ( 28629 34749 ) VIA12
      NEW M2 ( 28665 34749 ) VIA23
      NEW M2 ( 28665 35019 ) VIA23 ;
    - bank_data\[63\] ( u_request.row_newest\[63\]$_DFF_P_ D ) ( u_bank0.u_macro rd_out[63] ) + USE SIGNAL
      + ROUTED M3 ( 25929 55935 ) ( * 56043 )
      NEW M2 ( 25137 55935 ) ( 25929 * )
      NEW M3 ( 25137 55932 ) ( * 55935 )
      NEW M4 ( 23553 55932 ) ( 25137 * )
      NEW M2 ( 23409 69885 ) ( 23553 * )
      NEW M3 ( 23553 55932 ) ( * 69885 )
      NEW M4 ( 18004 74364 0 ) ( 23409 * )
      NEW M3 ( 23409 69885 ) ( * 74364 )
      NEW M2 ( 25929 56043 ) VIA23
      NEW M2 ( 25929 55935 ) VIA23
      NEW M2 ( 25137 55935 ) VIA23
      NEW M3 ( 25137 55932 ) VIA34
      NEW M3 ( 23553 55932 ) VIA34
      NEW M2 ( 23409 69885 ) VIA23
      NEW M2 ( 23553 69885 ) VIA23
      NEW M3 ( 23409 74364 ) VIA34
      NEW M3 ( 25137 55935 ) RECT ( -9 0 9 20 )  ;
    - clknet_leaf_3_core_clk ( delaybuf_3_core_clk A ) ( u_store.g_entry\[2\].u_gate.u_icg CLK ) ( u_store.g_entry\[7\].u_gate.u_icg CLK ) ( clkbuf_leaf_3_core_clk Y ) + USE CLOCK
      + ROUTED M3 ( 40689 88911 ) ( * 89196 )
      NEW M3 ( 64413 91413 ) ( * 91452 )
      NEW M3 ( 64413 91452 ) ( * 91953 )
      NEW M2 ( 50013 90135 ) ( 50049 * )
      NEW M3 ( 50049 90135 ) ( * 90156 )
      NEW M4 ( 50049 90156 ) ( 50268 * )
      NEW M5 ( 50268 90156 ) ( * 91452 )
      NEW M5 ( 49308 89196 ) ( * 90156 )
      NEW M4 ( 49308 90156 ) ( 50049 * )
      NEW M4 ( 40689 89196 ) ( 49308 * )
      NEW M4 ( 50268 91452 ) ( 64413 * )
      NEW M3 ( 40689 89196 ) VIA34
      NEW M1 ( 40689 88911 ) VIA12
      NEW M2 ( 40689 88911 ) VIA23
      NEW M2 ( 64413 91413 ) VIA23
      NEW M3 ( 64413 91452 ) VIA34
      NEW M2 ( 64413 91953 ) VIA23
      NEW M1 ( 50013 90135 ) VIA12
      NEW M2 ( 50049 90135 ) VIA23
      NEW M3 ( 50049 90156 ) VIA34
      NEW M4 ( 50268 90156 ) VIA45
      NEW M4 ( 50268 91452 ) VIA45
      NEW M4 ( 49308 89196 ) VIA45
      NEW M4 ( 49308 90156 ) VIA45
      NEW M2 ( 40689 88911 ) RECT ( -23 -9 0 9 )  ;
    - net10332 ( hold8589 A ) ( hold10332 Y ) + USE SIGNAL
      + ROUTED M2 ( 47421 98055 ) ( 47457 * )
      NEW M3 ( 47421 98055 ) ( * 98124 )
      NEW M4 ( 46485 98124 ) ( 47421 * )
      NEW M3 ( 46485 98124 ) ( * 99420 )
      NEW M4 ( 45693 99420 ) ( 46485 * )
      NEW M3 ( 45693 99420 ) ( * 99441 )
      NEW M2 ( 45297 99441 ) ( 45693 * )
      NEW M1 ( 47457 98055 ) VIA12
      NEW M2 ( 47421 98055 ) VIA23
      NEW M3 ( 47421 98124 ) VIA34
      NEW M3 ( 46485 98124 ) VIA34
      NEW M3 ( 46485 99420 ) VIA34
      NEW M3 ( 45693 99420 ) VIA34
      NEW M2 ( 45693 99441 ) VIA23
      NEW M1 ( 45297 99441 ) VIA12 ;
    - net5498 ( u_bank0.u_macro addr_in[4] ) ( place5497 A ) ( place5498 Y ) + USE SIGNAL
      + ROUTED M4 ( 19161 94668 ) ( 19164 * )
      NEW M5 ( 19164 94668 ) ( * 94800 )
      NEW M3 ( 19161 94668 ) ( * 95484 )
      NEW M4 ( 18004 95484 0 ) ( 19161 * )
      NEW M2 ( 19161 94419 ) ( 19269 * )
      NEW M3 ( 19161 94419 ) ( * 94668 )
      NEW M5 ( 91788 94800 ) ( * 94812 )
      NEW M4 ( 91788 94812 ) ( 92061 * )
      NEW M3 ( 92061 94812 ) ( * 94815 )
      NEW M2 ( 92061 94815 ) ( 92205 * )
      NEW M6 ( 19164 94800 ) ( 91788 * )
      NEW M3 ( 19161 94668 ) VIA34
      NEW M4 ( 19164 94668 ) VIA45
      NEW M5 ( 19164 94800 ) VIA56
      NEW M3 ( 19161 95484 ) VIA34
      NEW M1 ( 19269 94419 ) VIA12
      NEW M2 ( 19161 94419 ) VIA23
      NEW M5 ( 91788 94800 ) VIA56
      NEW M4 ( 91788 94812 ) VIA45
      NEW M3 ( 92061 94812 ) VIA34
      NEW M2 ( 92061 94815 ) VIA23
      NEW M1 ( 92205 94815 ) VIA12
      NEW M4 ( 19161 94668 ) RECT ( -61 -12 0 12 ) 
      NEW M5 ( 91788 94800 ) RECT ( -12 -49 12 0 ) 
      NEW M3 ( 92061 94812 ) RECT ( -9 -20 9 0 )  ;
    - net5619 ( u_directory.u_macro wd_in[1] ) ( place5618 A ) ( place5619 Y ) + USE SIGNAL
      + ROUTED M6 ( 64764 80528 ) ( 66252 * )
      NEW M5 ( 66252 80528 ) ( * 80912 )
      NEW M4 ( 64572 82668 ) ( 64764 * )
      NEW M5 ( 64764 80528 ) ( * 82668 )
      NEW M5 ( 66780 80656 ) ( * 80912 )
      NEW M6 ( 66252 80912 ) ( 66780 * )
      NEW M3 ( 40113 87372 ) ( * 87468 )
      NEW M4 ( 38421 87468 ) ( 40113 * )
      NEW M3 ( 38421 87468 ) ( * 87831 )
      NEW M2 ( 37773 87831 ) ( 38421 * )
      NEW M3 ( 37773 87831 ) ( * 87975 )
      NEW M2 ( 36369 87975 ) ( 37773 * )
      NEW M5 ( 64956 87372 ) ( * 87708 )
      NEW M5 ( 64572 82668 ) ( * 87372 )
      NEW M3 ( 125685 79569 ) ( * 79596 )
      NEW M4 ( 125676 79596 ) ( 125685 * )
      NEW M5 ( 125676 79596 ) ( * 80656 )
      NEW M4 ( 40113 87372 ) ( 64956 * )
      NEW M4 ( 64956 87708 ) ( 66108 * 0 )
      NEW M6 ( 66780 80656 ) ( 125676 * )
      NEW M5 ( 64764 80528 ) VIA56
      NEW M5 ( 66252 80528 ) VIA56
      NEW M5 ( 66252 80912 ) VIA56
      NEW M4 ( 64572 82668 ) VIA45
      NEW M4 ( 64764 82668 ) VIA45
      NEW M1 ( 36369 87975 ) VIA12
      NEW M5 ( 66780 80912 ) VIA56
      NEW M5 ( 66780 80656 ) VIA56
      NEW M3 ( 40113 87372 ) VIA34
      NEW M3 ( 40113 87468 ) VIA34
      NEW M3 ( 38421 87468 ) VIA34
      NEW M2 ( 38421 87831 ) VIA23
      NEW M2 ( 37773 87831 ) VIA23
      NEW M2 ( 37773 87975 ) VIA23
      NEW M4 ( 64956 87708 ) VIA45
      NEW M4 ( 64956 87372 ) VIA45
      NEW M4 ( 64572 87372 ) VIA45
      NEW M1 ( 125685 79569 ) VIA12
      NEW M2 ( 125685 79569 ) VIA23
      NEW M3 ( 125685 79596 ) VIA34
      NEW M4 ( 125676 79596 ) VIA45
      NEW M5 ( 125676 80656 ) VIA56
      NEW M5 ( 66780 80656 ) RECT ( -12 -38 12 -27 ) 
      NEW M3 ( 38421 87831 ) RECT ( -9 14 9 23 ) 
      NEW M4 ( 64572 87372 ) RECT ( -61 -12 0 12 ) 
      NEW M2 ( 125685 79569 ) RECT ( -23 -9 0 9 ) 
      NEW M4 ( 125685 79596 ) RECT ( 0 -12 55 12 )  ;
    - net5744 ( u_bank1.u_macro wd_in[39] ) ( u_bank0.u_macro wd_in[39] ) ( place5744 Y ) + USE SIGNAL
      + ROUTED M4 ( 18004 86508 0 ) ( 18117 * )
      NEW M3 ( 18117 85815 ) ( * 86508 )
      NEW M2 ( 18117 85815 ) ( 20673 * )
      NEW M3 ( 20673 85815 ) ( * 85905 )
      NEW M4 ( 18004 43308 0 ) ( 18225 * )
      NEW M2 ( 18189 84897 ) ( 18225 * )
      NEW M3 ( 18189 84897 ) ( * 85815 )
      NEW M3 ( 18225 43308 ) ( * 84897 )
      NEW M3 ( 18117 86508 ) VIA34
      NEW M2 ( 18117 85815 ) VIA23
      NEW M2 ( 20673 85815 ) VIA23
      NEW M1 ( 20673 85905 ) VIA12
      NEW M2 ( 20673 85905 ) VIA23
      NEW M2 ( 18189 85815 ) VIA23
      NEW M3 ( 18225 43308 ) VIA34
      NEW M2 ( 18189 84897 ) VIA23
      NEW M2 ( 18225 84897 ) VIA23
      NEW M2 ( 20673 85905 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 18189 85815 ) RECT ( -23 -9 0 9 )  ;
    - net6232 ( _45909_ A ) ( place6232 Y ) + USE SIGNAL
      + ROUTED M3 ( 30789 27180 ) ( * 27324 )
      NEW M3 ( 57861 27180 ) ( * 27324 )
      NEW M3 ( 29781 27180 ) ( * 27324 )
      NEW M4 ( 29781 27324 ) ( 30789 * )
      NEW M3 ( 58797 27180 ) ( * 27324 )
      NEW M4 ( 57861 27324 ) ( 58797 * )
      NEW M3 ( 22077 27180 ) ( * 27315 )
      NEW M3 ( 37053 27132 ) ( * 27276 )
      NEW M4 ( 37053 27276 ) ( 37161 * )
      NEW M3 ( 37161 27180 ) ( * 27276 )
      NEW M3 ( 61461 27180 ) ( * 27927 )
      NEW M2 ( 61461 27927 ) ( 61479 * )
      NEW M4 ( 58797 27180 ) ( 61461 * )
      NEW M4 ( 22077 27180 ) ( 29781 * )
      NEW M5 ( 35772 27152 ) ( * 27180 )
      NEW M6 ( 35772 27152 ) ( 36300 * )
      NEW M5 ( 36300 27132 ) ( * 27152 )
      NEW M4 ( 30789 27180 ) ( 35772 * )
      NEW M4 ( 36300 27132 ) ( 37053 * )
      NEW M4 ( 37161 27180 ) ( 57861 * )
      NEW M3 ( 30789 27324 ) VIA34
      NEW M3 ( 30789 27180 ) VIA34
      NEW M3 ( 57861 27180 ) VIA34
      NEW M3 ( 57861 27324 ) VIA34
      NEW M3 ( 29781 27180 ) VIA34
      NEW M3 ( 29781 27324 ) VIA34
      NEW M3 ( 58797 27324 ) VIA34
      NEW M3 ( 58797 27180 ) VIA34
      NEW M3 ( 22077 27180 ) VIA34
      NEW M1 ( 22077 27315 ) VIA12
      NEW M2 ( 22077 27315 ) VIA23
      NEW M3 ( 37053 27132 ) VIA34
      NEW M3 ( 37053 27276 ) VIA34
      NEW M3 ( 37161 27276 ) VIA34
      NEW M3 ( 37161 27180 ) VIA34
      NEW M3 ( 61461 27180 ) VIA34
      NEW M2 ( 61461 27927 ) VIA23
      NEW M1 ( 61479 27927 ) VIA12
      NEW M4 ( 35772 27180 ) VIA45
      NEW M5 ( 35772 27152 ) VIA56
      NEW M5 ( 36300 27152 ) VIA56
      NEW M4 ( 36300 27132 ) VIA45
      NEW M2 ( 22077 27315 ) RECT ( -23 -9 0 9 ) 
      NEW M5 ( 35772 27180 ) RECT ( -12 0 12 33 ) 
      NEW M5 ( 36300 27152 ) RECT ( -12 0 12 41 )  ;
    - net6344 ( _43942_ A ) ( _42834_ B ) ( place6344 Y ) + USE SIGNAL
      + ROUTED M3 ( 45585 39735 ) ( * 39852 )
      NEW M3 ( 80937 39267 ) ( * 39372 )
      NEW M4 ( 80469 39372 ) ( 80937 * )
      NEW M3 ( 80469 39372 ) ( * 39804 )
      NEW M4 ( 78828 39804 ) ( 80469 * )
      NEW M5 ( 78828 39612 ) ( * 39804 )
      NEW M3 ( 80937 39195 ) ( * 39267 )
      NEW M3 ( 50265 39612 ) ( * 39852 )
      NEW M4 ( 45585 39852 ) ( 50265 * )
      NEW M4 ( 50265 39612 ) ( 78828 * )
      NEW M2 ( 80937 39267 ) ( 81297 * )
      NEW M3 ( 45585 39852 ) VIA34
      NEW M1 ( 45585 39735 ) VIA12
      NEW M2 ( 45585 39735 ) VIA23
      NEW M2 ( 80937 39267 ) VIA23
      NEW M3 ( 80937 39372 ) VIA34
      NEW M3 ( 80469 39372 ) VIA34
      NEW M3 ( 80469 39804 ) VIA34
      NEW M4 ( 78828 39804 ) VIA45
      NEW M4 ( 78828 39612 ) VIA45
      NEW M1 ( 80937 39195 ) VIA12
      NEW M2 ( 80937 39195 ) VIA23
      NEW M3 ( 50265 39852 ) VIA34
      NEW M3 ( 50265 39612 ) VIA34
      NEW M1 ( 81297 39267 ) VIA12
      NEW M2 ( 45585 39735 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 80937 39195 ) RECT ( -23 -9 0 9 )  ;
    - net6915 ( _47412_ A2 ) ( _47410_ C ) ( _47316_ C ) ( _47315_ A2 ) ( place6915 Y ) + USE SIGNAL
      + ROUTED M2 ( 63477 59247 ) ( 63765 * )
      NEW M3 ( 63765 59247 ) ( * 59580 )
      NEW M2 ( 63369 59175 ) ( 63549 * )
      NEW M3 ( 63549 59175 ) ( * 59247 )
      NEW M5 ( 62988 58860 ) ( * 58960 )
      NEW M4 ( 62988 58860 ) ( 63369 * )
      NEW M3 ( 63369 58707 ) ( * 59175 )
      NEW M2 ( 61101 58977 ) ( 61389 * )
      NEW M3 ( 61389 58956 ) ( * 58977 )
      NEW M4 ( 61389 58956 ) ( 61404 * )
      NEW M5 ( 61404 58956 ) ( * 58960 )
      NEW M3 ( 61209 58779 ) ( * 58977 )
      NEW M6 ( 61404 58960 ) ( 62988 * )
      NEW M3 ( 90981 59175 ) ( * 59580 )
      NEW M4 ( 63765 59580 ) ( 90981 * )
      NEW M1 ( 63369 58707 ) VIA12
      NEW M2 ( 63369 58707 ) VIA23
      NEW M1 ( 63477 59247 ) VIA12
      NEW M2 ( 63765 59247 ) VIA23
      NEW M3 ( 63765 59580 ) VIA34
      NEW M2 ( 63369 59175 ) VIA23
      NEW M2 ( 63549 59175 ) VIA23
      NEW M2 ( 63549 59247 ) VIA23
      NEW M5 ( 62988 58960 ) VIA56
      NEW M4 ( 62988 58860 ) VIA45
      NEW M3 ( 63369 58860 ) VIA34
      NEW M1 ( 61101 58977 ) VIA12
      NEW M2 ( 61389 58977 ) VIA23
      NEW M3 ( 61389 58956 ) VIA34
      NEW M4 ( 61404 58956 ) VIA45
      NEW M5 ( 61404 58960 ) VIA56
      NEW M1 ( 61209 58779 ) VIA12
      NEW M2 ( 61209 58779 ) VIA23
      NEW M2 ( 61209 58977 ) VIA23
      NEW M1 ( 90981 59175 ) VIA12
      NEW M2 ( 90981 59175 ) VIA23
      NEW M3 ( 90981 59580 ) VIA34
      NEW M2 ( 63369 58707 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 63549 59247 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 63369 58860 ) RECT ( -9 -20 9 0 ) 
      NEW M4 ( 61389 58956 ) RECT ( -49 -12 0 12 ) 
      NEW M5 ( 61404 58956 ) RECT ( -12 -57 12 0 ) 
      NEW M2 ( 61209 58779 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 61209 58977 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 90981 59175 ) RECT ( -23 -9 0 9 )  ;
    - net7098 ( _64771_ C ) ( _64705_ C ) ( _64558_ C ) ( _64534_ C ) ( place7098 Y ) + USE SIGNAL
      + ROUTED M2 ( 66573 18045 ) ( 66645 * )
      NEW M2 ( 66069 25227 ) ( 66573 * )
      NEW M2 ( 66501 19089 ) ( 66573 * )
      NEW M3 ( 66573 18045 ) ( * 19089 )
      NEW M3 ( 66753 25299 ) ( * 25965 )
      NEW M2 ( 66573 25299 ) ( 66753 * )
      NEW M2 ( 93771 15849 ) ( 93789 * )
      NEW M3 ( 93789 15849 ) ( * 16860 )
      NEW M2 ( 71415 16857 ) ( 71433 * )
      NEW M3 ( 71433 16857 ) ( * 16860 )
      NEW M2 ( 66231 17091 ) ( 66249 * )
      NEW M3 ( 66249 16860 ) ( * 17091 )
      NEW M4 ( 66249 16860 ) ( 66645 * )
      NEW M3 ( 66645 16860 ) ( * 18045 )
      NEW M4 ( 66645 16860 ) ( 71433 * )
      NEW M2 ( 66501 21213 ) ( 66645 * )
      NEW M3 ( 66645 21213 ) ( * 25020 )
      NEW M4 ( 66573 25020 ) ( 66645 * )
      NEW M3 ( 66501 19089 ) ( * 21213 )
      NEW M3 ( 66573 25020 ) ( * 25299 )
      NEW M4 ( 71433 16860 ) ( 93789 * )
      NEW M2 ( 66645 18045 ) VIA23
      NEW M2 ( 66573 18045 ) VIA23
      NEW M2 ( 66573 25299 ) VIA23
      NEW M1 ( 66069 25227 ) VIA12
      NEW M2 ( 66573 25227 ) VIA23
      NEW M2 ( 66573 19089 ) VIA23
      NEW M2 ( 66501 19089 ) VIA23
      NEW M2 ( 66753 25299 ) VIA23
      NEW M1 ( 66753 25965 ) VIA12
      NEW M2 ( 66753 25965 ) VIA23
      NEW M1 ( 93771 15849 ) VIA12
      NEW M2 ( 93789 15849 ) VIA23
      NEW M3 ( 93789 16860 ) VIA34
      NEW M1 ( 71415 16857 ) VIA12
      NEW M2 ( 71433 16857 ) VIA23
      NEW M3 ( 71433 16860 ) VIA34
      NEW M3 ( 66645 16860 ) VIA34
      NEW M1 ( 66231 17091 ) VIA12
      NEW M2 ( 66249 17091 ) VIA23
      NEW M3 ( 66249 16860 ) VIA34
      NEW M2 ( 66501 21213 ) VIA23
      NEW M2 ( 66645 21213 ) VIA23
      NEW M3 ( 66645 25020 ) VIA34
      NEW M3 ( 66573 25020 ) VIA34
      NEW M3 ( 66573 18045 ) RECT ( -9 -23 9 -14 ) 
      NEW M3 ( 66573 25227 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 66753 25965 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 71433 16857 ) RECT ( -9 -20 9 0 )  ;
    - u_bank0.write_data\[16\] ( place5668 A ) ( place5666 A ) ( place5665 A ) ( _45602_ Y ) + USE SIGNAL
      + ROUTED M5 ( 83820 81168 ) ( * 81180 )
      NEW M4 ( 83820 81180 ) ( 83853 * )
      NEW M3 ( 83853 81180 ) ( * 81189 )
      NEW M2 ( 83853 81189 ) ( 84069 * )
      NEW M6 ( 65484 81168 ) ( 83820 * )
      NEW M2 ( 38205 80541 ) ( 40329 * )
      NEW M3 ( 40329 80541 ) ( * 80883 )
      NEW M3 ( 64449 88380 ) ( * 88860 )
      NEW M4 ( 61548 88380 ) ( 64449 * )
      NEW M5 ( 61548 88380 ) ( * 88668 )
      NEW M2 ( 64665 89451 ) ( 64809 * )
      NEW M3 ( 64809 88860 ) ( * 89451 )
      NEW M2 ( 40329 80883 ) ( 41337 * )
      NEW M3 ( 41445 88749 ) ( * 88860 )
      NEW M4 ( 41445 88860 ) ( 42252 * )
      NEW M5 ( 42252 88848 ) ( * 88860 )
      NEW M6 ( 42252 88848 ) ( 42780 * )
      NEW M5 ( 42780 88848 ) ( * 88860 )
      NEW M4 ( 42780 88860 ) ( 43740 * )
      NEW M5 ( 43740 88668 ) ( * 88860 )
      NEW M2 ( 41229 84933 ) ( 41337 * )
      NEW M3 ( 41229 84933 ) ( * 88479 )
      NEW M2 ( 41229 88479 ) ( 41445 * )
      NEW M3 ( 41445 88479 ) ( * 88749 )
      NEW M3 ( 41337 80883 ) ( * 84933 )
      NEW M4 ( 43740 88668 ) ( 61548 * )
      NEW M4 ( 64449 88860 ) ( 65484 * )
      NEW M5 ( 65484 81168 ) ( * 88860 )
      NEW M5 ( 65484 81168 ) VIA56
      NEW M5 ( 83820 81168 ) VIA56
      NEW M4 ( 83820 81180 ) VIA45
      NEW M3 ( 83853 81180 ) VIA34
      NEW M2 ( 83853 81189 ) VIA23
      NEW M1 ( 84069 81189 ) VIA12
      NEW M1 ( 38205 80541 ) VIA12
      NEW M2 ( 40329 80541 ) VIA23
      NEW M2 ( 40329 80883 ) VIA23
      NEW M3 ( 64449 88860 ) VIA34
      NEW M3 ( 64449 88380 ) VIA34
      NEW M4 ( 61548 88380 ) VIA45
      NEW M4 ( 61548 88668 ) VIA45
      NEW M3 ( 64809 88860 ) VIA34
      NEW M2 ( 64809 89451 ) VIA23
      NEW M1 ( 64665 89451 ) VIA12
      NEW M2 ( 41337 80883 ) VIA23
      NEW M1 ( 41445 88749 ) VIA12
      NEW M2 ( 41445 88749 ) VIA23
      NEW M3 ( 41445 88860 ) VIA34
      NEW M4 ( 42252 88860 ) VIA45
      NEW M5 ( 42252 88848 ) VIA56
      NEW M5 ( 42780 88848 ) VIA56
      NEW M4 ( 42780 88860 ) VIA45
      NEW M4 ( 43740 88860 ) VIA45
      NEW M4 ( 43740 88668 ) VIA45
      NEW M2 ( 41337 84933 ) VIA23
      NEW M2 ( 41229 84933 ) VIA23
      NEW M2 ( 41229 88479 ) VIA23
      NEW M2 ( 41445 88479 ) VIA23
      NEW M4 ( 65484 88860 ) VIA45
      NEW M5 ( 83820 81168 ) RECT ( -12 -49 12 0 ) 
      NEW M4 ( 83820 81180 ) RECT ( -31 -12 0 12 ) 
      NEW M4 ( 64809 88860 ) RECT ( -64 -12 0 12 ) 
      NEW M2 ( 41445 88749 ) RECT ( -23 -9 0 9 ) 
      NEW M5 ( 42252 88860 ) RECT ( -12 0 12 49 ) 
      NEW M5 ( 42780 88848 ) RECT ( -12 -49 12 0 )  ;
END NETS
END DESIGN
