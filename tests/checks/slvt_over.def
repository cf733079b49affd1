VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
- u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3726 1080 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
- u_buf_0 BUFx12f_ASAP7_75t_R + PLACED ( 5886 1080 ) N ;
- u_buf_1 BUFx12f_ASAP7_75t_R + PLACED ( 6858 1080 ) N ;
- u_buf_2 BUFx12f_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 8802 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 9018 1080 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 9126 1080 ) N ;
END COMPONENTS
END DESIGN
