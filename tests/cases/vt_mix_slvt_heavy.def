# =============================================================================
# vt_mix_slvt_heavy.def    placement with too many SLVT cells
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trigger_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 12 ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 7500 0 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 8500 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 0 2000 ) N ;
END COMPONENTS
END DESIGN
