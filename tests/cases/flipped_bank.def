VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbn_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7046400 1780380 ) ;
COMPONENTS 1 ;
    - g_bank\[1\].u_slice/u_bank/u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2291200 780 ) N ;
END COMPONENTS
END DESIGN
