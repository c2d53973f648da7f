VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lampung_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 1020000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1006740 N DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_table RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - u_buffer sg13g2_buf_4 + PLACED ( 10080 11340 ) FS ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) FS ;
END COMPONENTS
END DESIGN
