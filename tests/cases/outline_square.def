VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hohoe_ptw ;
UNITS DISTANCE MICRONS 1000 ;
# square, where the outline is aimed at 1.5:1
DIEAREA ( 0 0 ) ( 120960 120960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 119610 FS DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_way_4k_0.u_way.u_macro fakeram_256x64 + FIXED ( 10000 30000 ) FN ;
    - u_way_4k_1.u_way.u_macro fakeram_256x64 + FIXED ( 30000 30000 ) N ;
    - u_way_64k_0.u_way.u_macro fakeram_256x64 + FIXED ( 50000 30000 ) FN ;
    - u_way_64k_1.u_way.u_macro fakeram_256x64 + FIXED ( 70000 30000 ) N ;
    - u_way_2m_0.u_way.u_macro fakeram_256x64 + FIXED ( 90000 30000 ) FN ;
    - u_way_2m_1.u_way.u_macro fakeram_256x64 + FIXED ( 100000 75000 ) N ;
    - u_walk_cache.u_walk_cache_0.u_macro fakeram7_128x64 + FIXED ( 40000 3000 ) FN ;
    - u_walk_cache.u_walk_cache_1.u_macro fakeram7_128x64 + FIXED ( 70000 3000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 119610 ) FS ;
    - u_through_bus.stage_west\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_through_bus.stage_east\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 110160 1350 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
