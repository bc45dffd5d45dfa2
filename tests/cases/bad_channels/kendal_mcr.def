VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kendal_mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620000 260000 ) ;

COMPONENTS 8 ;
- g_slice[0].u_slice mcr_slice + FIXED ( 5000 5000 ) N ;
- g_slice[1].u_slice mcr_slice + FIXED ( 157000 5000 ) N ;
- g_slice[2].u_slice mcr_slice + FIXED ( 309000 5000 ) N ;
- g_slice[3].u_slice mcr_slice + FIXED ( 471000 5000 ) N ;
- g_slice[4].u_slice mcr_slice + FIXED ( 5000 140000 ) N ;
- g_slice[5].u_slice mcr_slice + FIXED ( 157000 140000 ) N ;
- g_slice[6].u_slice mcr_slice + FIXED ( 309000 140000 ) N ;
- g_slice[7].u_slice mcr_slice + FIXED ( 461000 140000 ) N ;
END COMPONENTS

END DESIGN
