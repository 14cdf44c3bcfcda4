# Floorplan with one macro of the withdrawn 1024 x 64 shape
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icb_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2430160 1754360 ) ;
COMPONENTS 3 ;
- store_a.buffer[0].bank_macro[0].ram.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20080 21340 ) N ;
- store_a.buffer[1].ram.macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 20080 420000 ) N ;
- unwrap.map.macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 900000 21340 ) MX ;
END COMPONENTS
END DESIGN
