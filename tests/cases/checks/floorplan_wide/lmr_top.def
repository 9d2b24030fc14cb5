VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640000 320000 ) ;
COMPONENTS 4 ;
- u_mod0 lmr_mod + PLACED ( 10000 10000 ) N ;
- u_mod1 lmr_mod + PLACED ( 166134 10000 ) N ;
- u_mod2 lmr_mod + PLACED ( 322268 10000 ) N ;
- u_mod3 lmr_mod + PLACED ( 478402 10000 ) N ;
END COMPONENTS
END DESIGN
