# Slice placement with half of its functional cells in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN are_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 703 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_index_ring.u_ram fakeram7_256x32 + FIXED ( 2160 2160 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 38704 1080 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 1080 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) FS ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 16000 1080 ) FS ;
    - gate_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 17000 1080 ) FS ;
    - gate_2 INVx1_ASAP7_75t_SL + PLACED ( 18000 1080 ) FS ;
    - gate_3 BUFx2_ASAP7_75t_SL + PLACED ( 19000 1080 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 20054 1080 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 20108 1080 ) FS ;
    - FILLER_3 DECAPx2_ASAP7_75t_L + PLACED ( 20162 1080 ) FS ;
END COMPONENTS
END DESIGN
