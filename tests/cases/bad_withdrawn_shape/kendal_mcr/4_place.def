VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kendal_mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 2 ;
- u_regs.u_staging fakeram_256x128 + FIXED ( 10000 10000 ) N ;
- u_regs.u_spare fakeram_256x64 + FIXED ( 60000 10000 ) N ;
END COMPONENTS

END DESIGN
