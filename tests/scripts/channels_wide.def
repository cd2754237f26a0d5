VERSION 5.8 ;
DESIGN mac_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 200000 ) ;
COMPONENTS 8 ;
- u_tile_0 mac_tile + FIXED ( 70000 117720 ) N ;
- u_tile_1 mac_tile + FIXED ( 158128 117720 ) N ;
- u_tile_2 mac_tile + FIXED ( 246256 117720 ) N ;
- u_tile_3 mac_tile + FIXED ( 334384 117720 ) N ;
- u_tile_4 mac_tile + FIXED ( 70000 9720 ) FS ;
- u_tile_5 mac_tile + FIXED ( 158128 9720 ) FS ;
- u_tile_6 mac_tile + FIXED ( 248456 9720 ) FS ;
- u_tile_7 mac_tile + FIXED ( 336584 9720 ) FS ;
END COMPONENTS
END DESIGN
