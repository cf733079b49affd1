VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 31320 44280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4644 1080 ) N ;
- u_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
- u_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
- u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 6372 1080 ) N ;
- u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 6642 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_SL + PLACED ( 7020 1080 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_SL + PLACED ( 7128 1080 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_SL + PLACED ( 7236 1080 ) N ;
- DECAP_0 DECAPx10_ASAP7_75t_SL + PLACED ( 7344 1080 ) N ;
- DECAP_1 DECAPx10_ASAP7_75t_SL + PLACED ( 8532 1080 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
- FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 9774 1080 ) N ;
- FILLER_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 9828 1080 ) N ;
- u_tbl_t0_e0.u_macro fakeram7_256x32 + FIXED ( 20520 1080 ) N ;
END COMPONENTS
END DESIGN
