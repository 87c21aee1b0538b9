VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chambeshi_are ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 626670 ) ( 412236 626670 ) ( 412236 313470 ) ( 754488 313470 ) ( 754488 0 ) ;
ROW ROW_1 asap7sc7p5t 273294 540 FS DO 2553 BY 1 STEP 54 0 ;
GCELLGRID X 0 DO 1323 STEP 570 ;
GCELLGRID Y 0 DO 1099 STEP 570 ;
COMPONENTS 8 ;
    - g_slice\[0\].u_slice are_slice + FIXED ( 0 523584 ) N ;
    - g_slice\[1\].u_slice are_slice + FIXED ( 0 418944 ) N ;
    - g_slice\[2\].u_slice are_slice + FIXED ( 0 314304 ) N ;
    - g_slice\[3\].u_slice are_slice + FIXED ( 0 209664 ) N ;
    - g_slice\[4\].u_slice are_slice + FIXED ( 0 105024 ) N ;
    - g_slice\[5\].u_slice are_slice + FIXED ( 0 384 ) N ;
    - g_slice\[6\].u_slice are_slice + FIXED ( 412236 105024 ) FN ;
    - g_slice\[7\].u_slice are_slice + FIXED ( 412236 384 ) FN ;
END COMPONENTS
END DESIGN
