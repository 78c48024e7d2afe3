# Level whose hold buffers take about 9% of the cell area, which the hold-buffer check must reject.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cba_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 200000 40000 ) ;

ROW ROW_0 CoreSite 10080 7560 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 18900 FS DO 375 BY 1 STEP 480 0 ;

COMPONENTS 45 ;
    - u_acq/flop_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_acq/flop_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) N ;
    - u_acq/flop_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 7560 ) N ;
    - u_acq/flop_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 7560 ) N ;
    - u_acq/flop_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 7560 ) N ;
    - u_acq/flop_5 sg13g2_sdfrbpq_1 + PLACED ( 94080 7560 ) N ;
    - u_acq/flop_6 sg13g2_sdfrbpq_1 + PLACED ( 110880 7560 ) N ;
    - u_acq/flop_7 sg13g2_sdfrbpq_1 + PLACED ( 127680 7560 ) N ;
    - u_acq/flop_8 sg13g2_sdfrbpq_1 + PLACED ( 144480 7560 ) N ;
    - u_acq/flop_9 sg13g2_sdfrbpq_1 + PLACED ( 161280 7560 ) N ;
    - u_acq/flop_10 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - u_acq/flop_11 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) FS ;
    - u_acq/flop_12 sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) FS ;
    - u_acq/flop_13 sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) FS ;
    - u_acq/flop_14 sg13g2_sdfrbpq_1 + PLACED ( 77280 11340 ) FS ;
    - u_acq/flop_15 sg13g2_sdfrbpq_1 + PLACED ( 94080 11340 ) FS ;
    - u_acq/flop_16 sg13g2_sdfrbpq_1 + PLACED ( 110880 11340 ) FS ;
    - u_acq/flop_17 sg13g2_sdfrbpq_1 + PLACED ( 127680 11340 ) FS ;
    - u_acq/flop_18 sg13g2_sdfrbpq_1 + PLACED ( 144480 11340 ) FS ;
    - u_acq/flop_19 sg13g2_sdfrbpq_1 + PLACED ( 161280 11340 ) FS ;
    - u_acq/flop_20 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - u_acq/flop_21 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - u_acq/flop_22 sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) N ;
    - u_acq/flop_23 sg13g2_sdfrbpq_1 + PLACED ( 60480 15120 ) N ;
    - u_acq/flop_24 sg13g2_sdfrbpq_1 + PLACED ( 77280 15120 ) N ;
    - u_acq/flop_25 sg13g2_sdfrbpq_1 + PLACED ( 94080 15120 ) N ;
    - u_acq/flop_26 sg13g2_sdfrbpq_1 + PLACED ( 110880 15120 ) N ;
    - u_acq/flop_27 sg13g2_sdfrbpq_1 + PLACED ( 127680 15120 ) N ;
    - u_acq/flop_28 sg13g2_sdfrbpq_1 + PLACED ( 144480 15120 ) N ;
    - u_acq/flop_29 sg13g2_sdfrbpq_1 + PLACED ( 161280 15120 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10080 18900 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 18900 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 18720 18900 ) FS ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 23040 18900 ) FS ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 27360 18900 ) FS ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 31680 18900 ) FS ;
    - u_queue/hold7 sg13g2_dlygate4sd3_1 + PLACED ( 36000 18900 ) FS ;
    - u_queue/hold8 sg13g2_dlygate4sd3_1 + PLACED ( 40320 18900 ) FS ;
    - u_queue/hold9 sg13g2_dlygate4sd3_1 + PLACED ( 44640 18900 ) FS ;
    - u_queue/hold10 sg13g2_dlygate4sd3_1 + PLACED ( 48960 18900 ) FS ;
    - u_queue/hold11 sg13g2_dlygate4sd3_1 + PLACED ( 53280 18900 ) FS ;
    - u_queue/hold12 sg13g2_dlygate4sd3_1 + PLACED ( 57600 18900 ) FS ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 61920 18900 ) FS ;
    - DECAP_0 sg13g2_decap_4 + PLACED ( 62880 18900 ) FS ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 64800 18900 ) FS ;
END COMPONENTS

END DESIGN
