# Slice floorplan whose die is 380.16 um wide for the slice's SRAMs and a few cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN are_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380160 102600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7000 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 1080 101250 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_block_queue.g_part\[0\].u_ram fakeram_256x128 + FIXED ( 1296 1104 ) FN ;
    - u_block_queue.g_part\[1\].u_ram fakeram_256x128 + FIXED ( 22464 1104 ) FN ;
    - u_block_queue.g_part\[2\].u_ram fakeram_256x128 + FIXED ( 43632 1104 ) FN ;
    - u_block_queue.g_part\[3\].u_ram fakeram_256x128 + FIXED ( 64800 1104 ) FN ;
    - u_index_ring.u_ram fakeram7_256x32 + FIXED ( 85968 59520 ) FN ;
    - u_receive_buffer.g_part\[0\].u_ram fakeram7_64x256 + FIXED ( 98928 1104 ) FN ;
    - u_receive_buffer.g_part\[1\].u_ram fakeram7_64x256 + FIXED ( 136512 54720 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 101250 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 378864 101250 ) FN ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 200000 50000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 210000 50000 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 220000 50000 ) N ;
    - gate_1 INVx1_ASAP7_75t_SL + PLACED ( 230000 50000 ) N ;
END COMPONENTS
END DESIGN
