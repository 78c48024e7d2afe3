# Lane-shaped layout at about 30% utilization, which the starting utilization check must reject.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cba_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 820000 150000 ) ;

ROW ROW_0 CoreSite 10080 7560 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 18900 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 22680 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 26460 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 30240 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 34020 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 37800 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 41580 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 45360 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 49140 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 52920 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 56700 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 60480 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 64260 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 68040 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 71820 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 75600 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 79380 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 83160 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 86940 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 90720 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 94500 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 98280 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 102060 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 105840 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 109620 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 113400 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 117180 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 120960 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 124740 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 128520 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 132300 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 136080 N DO 1666 BY 1 STEP 480 0 ;

COMPONENTS 61 ;
    - u_queue/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 15120 ) N ;
    - u_acq/flop_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 136080 ) N ;
    - u_acq/flop_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 136080 ) N ;
    - u_acq/flop_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 136080 ) N ;
    - u_acq/flop_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 136080 ) N ;
    - u_acq/flop_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 136080 ) N ;
    - u_acq/flop_5 sg13g2_sdfrbpq_1 + PLACED ( 94080 136080 ) N ;
    - u_acq/flop_6 sg13g2_sdfrbpq_1 + PLACED ( 110880 136080 ) N ;
    - u_acq/flop_7 sg13g2_sdfrbpq_1 + PLACED ( 127680 136080 ) N ;
    - u_acq/flop_8 sg13g2_sdfrbpq_1 + PLACED ( 144480 136080 ) N ;
    - u_acq/flop_9 sg13g2_sdfrbpq_1 + PLACED ( 161280 136080 ) N ;
    - u_acq/flop_10 sg13g2_sdfrbpq_1 + PLACED ( 178080 136080 ) N ;
    - u_acq/flop_11 sg13g2_sdfrbpq_1 + PLACED ( 194880 136080 ) N ;
    - u_acq/flop_12 sg13g2_sdfrbpq_1 + PLACED ( 211680 136080 ) N ;
    - u_acq/flop_13 sg13g2_sdfrbpq_1 + PLACED ( 228480 136080 ) N ;
    - u_acq/flop_14 sg13g2_sdfrbpq_1 + PLACED ( 245280 136080 ) N ;
    - u_acq/flop_15 sg13g2_sdfrbpq_1 + PLACED ( 262080 136080 ) N ;
    - u_acq/flop_16 sg13g2_sdfrbpq_1 + PLACED ( 278880 136080 ) N ;
    - u_acq/flop_17 sg13g2_sdfrbpq_1 + PLACED ( 295680 136080 ) N ;
    - u_acq/flop_18 sg13g2_sdfrbpq_1 + PLACED ( 312480 136080 ) N ;
    - u_acq/flop_19 sg13g2_sdfrbpq_1 + PLACED ( 329280 136080 ) N ;
    - u_acq/flop_20 sg13g2_sdfrbpq_1 + PLACED ( 346080 136080 ) N ;
    - u_acq/flop_21 sg13g2_sdfrbpq_1 + PLACED ( 362880 136080 ) N ;
    - u_acq/flop_22 sg13g2_sdfrbpq_1 + PLACED ( 379680 136080 ) N ;
    - u_acq/flop_23 sg13g2_sdfrbpq_1 + PLACED ( 396480 136080 ) N ;
    - u_acq/flop_24 sg13g2_sdfrbpq_1 + PLACED ( 413280 136080 ) N ;
    - u_acq/flop_25 sg13g2_sdfrbpq_1 + PLACED ( 430080 136080 ) N ;
    - u_acq/flop_26 sg13g2_sdfrbpq_1 + PLACED ( 446880 136080 ) N ;
    - u_acq/flop_27 sg13g2_sdfrbpq_1 + PLACED ( 463680 136080 ) N ;
    - u_acq/flop_28 sg13g2_sdfrbpq_1 + PLACED ( 480480 136080 ) N ;
    - u_acq/flop_29 sg13g2_sdfrbpq_1 + PLACED ( 497280 136080 ) N ;
    - u_acq/flop_30 sg13g2_sdfrbpq_1 + PLACED ( 514080 136080 ) N ;
    - u_acq/flop_31 sg13g2_sdfrbpq_1 + PLACED ( 530880 136080 ) N ;
    - u_acq/flop_32 sg13g2_sdfrbpq_1 + PLACED ( 547680 136080 ) N ;
    - u_acq/flop_33 sg13g2_sdfrbpq_1 + PLACED ( 564480 136080 ) N ;
    - u_acq/flop_34 sg13g2_sdfrbpq_1 + PLACED ( 581280 136080 ) N ;
    - u_acq/flop_35 sg13g2_sdfrbpq_1 + PLACED ( 598080 136080 ) N ;
    - u_acq/flop_36 sg13g2_sdfrbpq_1 + PLACED ( 614880 136080 ) N ;
    - u_acq/flop_37 sg13g2_sdfrbpq_1 + PLACED ( 631680 136080 ) N ;
    - u_acq/flop_38 sg13g2_sdfrbpq_1 + PLACED ( 648480 136080 ) N ;
    - u_acq/flop_39 sg13g2_sdfrbpq_1 + PLACED ( 665280 136080 ) N ;
    - u_acq/flop_40 sg13g2_sdfrbpq_1 + PLACED ( 682080 136080 ) N ;
    - u_acq/flop_41 sg13g2_sdfrbpq_1 + PLACED ( 698880 136080 ) N ;
    - u_acq/flop_42 sg13g2_sdfrbpq_1 + PLACED ( 715680 136080 ) N ;
    - u_acq/flop_43 sg13g2_sdfrbpq_1 + PLACED ( 732480 136080 ) N ;
    - u_acq/flop_44 sg13g2_sdfrbpq_1 + PLACED ( 749280 136080 ) N ;
    - u_acq/flop_45 sg13g2_sdfrbpq_1 + PLACED ( 766080 136080 ) N ;
    - u_acq/flop_46 sg13g2_sdfrbpq_1 + PLACED ( 782880 136080 ) N ;
    - u_acq/flop_47 sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_acq/flop_48 sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) N ;
    - u_acq/flop_49 sg13g2_sdfrbpq_1 + PLACED ( 43680 7560 ) N ;
    - u_acq/flop_50 sg13g2_sdfrbpq_1 + PLACED ( 60480 7560 ) N ;
    - u_acq/flop_51 sg13g2_sdfrbpq_1 + PLACED ( 77280 7560 ) N ;
    - u_acq/flop_52 sg13g2_sdfrbpq_1 + PLACED ( 94080 7560 ) N ;
    - u_acq/flop_53 sg13g2_sdfrbpq_1 + PLACED ( 110880 7560 ) N ;
    - u_acq/flop_54 sg13g2_sdfrbpq_1 + PLACED ( 127680 7560 ) N ;
    - u_acq/flop_55 sg13g2_sdfrbpq_1 + PLACED ( 144480 7560 ) N ;
    - u_acq/flop_56 sg13g2_sdfrbpq_1 + PLACED ( 161280 7560 ) N ;
    - u_acq/flop_57 sg13g2_sdfrbpq_1 + PLACED ( 178080 7560 ) N ;
    - u_acq/flop_58 sg13g2_sdfrbpq_1 + PLACED ( 194880 7560 ) N ;
    - u_acq/flop_59 sg13g2_sdfrbpq_1 + PLACED ( 211680 7560 ) N ;
END COMPONENTS

END DESIGN
