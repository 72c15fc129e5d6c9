# deliberate bad input for flow/check_targets.py: u_coef1 is mirrored like u_coef0 and pix_data[0] sits on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_stripe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020480 2041200 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2084 BY 1 STEP 480 0 ;
ROW ROW_533 CoreSite 10080 2026080 FS DO 2084 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_store.u_coef0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 18080 300000 ) FS ;
- u_store.u_coef1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 18080 736460 ) FS ;
- u_store.u_coef2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 18080 1088920 ) FS ;
- u_store.u_hist.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 18080 1525380 ) N ;
- chain0_first sg13g2_sdfrbpq_1 + PLACED ( 900000 100080 ) N ;
- chain0_last sg13g2_sdfrbpq_1 + PLACED ( 920000 100080 ) N ;
- chain0_lockup sg13g2_dllrq_1 + PLACED ( 940000 100080 ) N ;
- spare_buffer sg13g2_buf_4 + PLACED ( 960000 100080 ) N ;
END COMPONENTS
PINS 10 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + PLACED ( 510000 0 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 512000 0 ) N ;
- cfg_stripe[0] + NET cfg_stripe[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 300000 0 ) N ;
- slc_valid + NET slc_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 320000 0 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + PLACED ( 340000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 360000 0 ) N ;
- pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 500000 2041200 ) S ;
- pix_data[0] + NET pix_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 700000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 100000 ) E ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 1020480 100000 ) W ;
END PINS
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) ;
- chain0_step ( chain0_first Q ) ( chain0_last SCD ) ;
- chain0_tail ( chain0_last Q ) ( chain0_lockup D ) ;
- scan_out[0] ( chain0_lockup Q ) ( PIN scan_out[0] ) ;
- scan_en ( PIN scan_en ) ( chain0_first SCE ) ( chain0_last SCE ) ;
END NETS
END DESIGN
