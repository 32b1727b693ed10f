# way 0 not mirrored and without halos, ports on the wrong edges, a signal port and wire on M8,
# no through-bus fences and no scan chains, macros over half the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hohoe_ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78030 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_way_4k_0.u_way.u_macro fakeram_256x64 + FIXED ( 10000 30000 ) N ;
    - u_way_4k_1.u_way.u_macro fakeram_256x64 + FIXED ( 30000 30000 ) N ;
    - u_way_64k_0.u_way.u_macro fakeram_256x64 + FIXED ( 50000 30000 ) FN ;
    - u_way_64k_1.u_way.u_macro fakeram_256x64 + FIXED ( 70000 30000 ) N + HALO 1080 1080 1080 1080 ;
    - u_way_2m_0.u_way.u_macro fakeram_256x64 + FIXED ( 90000 30000 ) FN ;
    - u_way_2m_1.u_way.u_macro fakeram_256x64 + FIXED ( 100000 30000 ) N ;
    - u_walk_cache.u_walk_cache_0.u_macro fakeram7_128x64 + FIXED ( 40000 2000 ) FN ;
    - u_walk_cache.u_walk_cache_1.u_macro fakeram7_128x64 + FIXED ( 70000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - bus_in[0] + NET bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 80000 ) N ;
    - l1_0_req_valid + NET l1_0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 30000 0 ) N ;
    - axi_rvalid + NET axi_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + FIXED ( 40000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 80000 ) N ;
END PINS
NETS 4 ;
    - bus_in[0] ( PIN bus_in[0] ) ;
    - l1_0_req_valid ( PIN l1_0_req_valid ) ;
    - axi_rvalid ( PIN axi_rvalid )
      + ROUTED M8 ( 40000 0 ) ( 40000 20000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
