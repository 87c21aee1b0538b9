# Top floorplan with slice 6 moved 18 um north, which opens a 20.04 um channel above slice 7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chambeshi_are ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 684504 0 ) ( 684504 313470 ) ( 342252 313470 ) ( 342252 626670 ) ( 0 626670 ) ;
COMPONENTS 10 ;
    - g_slice\[0\].u_slice are_slice + FIXED ( 0 523584 ) N ;
    - g_slice\[1\].u_slice are_slice + FIXED ( 0 418944 ) N ;
    - g_slice\[2\].u_slice are_slice + FIXED ( 0 314304 ) N ;
    - g_slice\[3\].u_slice are_slice + FIXED ( 0 209664 ) N ;
    - g_slice\[4\].u_slice are_slice + FIXED ( 0 105024 ) N ;
    - g_slice\[5\].u_slice are_slice + FIXED ( 0 384 ) N ;
    - g_slice\[6\].u_slice are_slice + FIXED ( 342252 123024 ) FN ;
    - g_slice\[7\].u_slice are_slice + FIXED ( 342252 384 ) FN ;
    - u_spine.mac_rx_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 300000 200000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 272592 270 ) N ;
END COMPONENTS
END DESIGN
