VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ist_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2132160 1651860 ) ;
TRACKS X 480 DO 4441 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 3932 STEP 420 LAYER Metal3 ;
COMPONENTS 4 ;
    - u_fetch.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 166560 419580 ) FS ;
    - u_fetch.u_bank4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1181280 419580 ) FS ;
    - u_fetch.select_bank\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1060000 700000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
