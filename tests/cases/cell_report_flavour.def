VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- tap_0 TAPCELL_ASAP7_75t_R ;
- tap_1 TAPCELL_ASAP7_75t_R ;
- u_and0 AND2x2_ASAP7_75t_R ;
- u_and1 AND2x2_ASAP7_75t_R ;
- u_inv0 INVx1_ASAP7_75t_L ;
- u_inv1 INVx1_ASAP7_75t_SRAM ;
- u_nand0 NAND2x1_ASAP7_75t_SL ;
- u_buf0 BUFx2_ASAP7_75t_SL ;
- u_inv2 INVx1_ASAP7_75t_R ;
- u_nor0 NOR2x1_ASAP7_75t_R ;
- u_buf1 BUFx2_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
