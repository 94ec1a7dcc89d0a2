VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rve_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 484272 322920 ) ;
COMPONENTS 4 ;
    - u_engine0 rve_engine + FIXED ( 5040 223960 ) N ;
    - u_engine1 rve_engine + FIXED ( 247158 223960 ) FN ;
    - u_engine2 rve_engine + FIXED ( 5040 5000 ) FS ;
    - u_engine3 rve_engine + FIXED ( 247158 5000 ) S ;
END COMPONENTS
END DESIGN
