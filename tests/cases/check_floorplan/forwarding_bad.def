# ============================================================================
# forwarding_bad.def: floorplan that check_floorplan.py must reject
# ============================================================================
# A macro turned R270, no keep-outs, a pin on TopMetal1 at the top edge, and
# no scan ports or flops.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forwarding ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_dedup/u_window_ram_nominal/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 200160 7560 ) E ;
    - u_dedup/u_window_ram_redundant/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 200160 245700 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 50000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -130 -130 ) ( 130 130 )
        + PLACED ( 50000 800000 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
