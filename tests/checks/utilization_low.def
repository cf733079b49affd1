VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18900 44280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 310 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 42930 FS DO 310 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
- u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
- u_flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
- u_flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
- u_flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1350 ) N ;
- u_flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1350 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 15228 1350 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 15336 1350 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 15444 1350 ) N ;
- DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 15552 1350 ) N ;
- DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- DECAP_2 DECAPx10_ASAP7_75t_R + PLACED ( 10908 1620 ) N ;
- DECAP_3 DECAPx10_ASAP7_75t_R + PLACED ( 12096 1620 ) N ;
- DECAP_4 DECAPx10_ASAP7_75t_R + PLACED ( 13284 1620 ) N ;
- DECAP_5 DECAPx10_ASAP7_75t_R + PLACED ( 14472 1620 ) N ;
- DECAP_6 DECAPx10_ASAP7_75t_R + PLACED ( 15660 1620 ) N ;
- DECAP_7 DECAPx10_ASAP7_75t_R + PLACED ( 9720 1890 ) N ;
- DECAP_8 DECAPx10_ASAP7_75t_R + PLACED ( 10908 1890 ) N ;
- DECAP_9 DECAPx10_ASAP7_75t_R + PLACED ( 12096 1890 ) N ;
- DECAP_10 DECAPx10_ASAP7_75t_R + PLACED ( 13284 1890 ) N ;
- DECAP_11 DECAPx10_ASAP7_75t_R + PLACED ( 14472 1890 ) N ;
- DECAP_12 DECAPx10_ASAP7_75t_R + PLACED ( 15660 1890 ) N ;
- DECAP_13 DECAPx10_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
- DECAP_14 DECAPx10_ASAP7_75t_R + PLACED ( 10908 2160 ) N ;
- DECAP_15 DECAPx10_ASAP7_75t_R + PLACED ( 12096 2160 ) N ;
- DECAP_16 DECAPx10_ASAP7_75t_R + PLACED ( 13284 2160 ) N ;
- DECAP_17 DECAPx10_ASAP7_75t_R + PLACED ( 14472 2160 ) N ;
- DECAP_18 DECAPx10_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
- DECAP_19 DECAPx10_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
- DECAP_20 DECAPx10_ASAP7_75t_R + PLACED ( 10908 2430 ) N ;
- DECAP_21 DECAPx10_ASAP7_75t_R + PLACED ( 12096 2430 ) N ;
- DECAP_22 DECAPx10_ASAP7_75t_R + PLACED ( 13284 2430 ) N ;
- DECAP_23 DECAPx10_ASAP7_75t_R + PLACED ( 14472 2430 ) N ;
- u_tbl_t0_e0.u_macro fakeram7_256x32 + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
