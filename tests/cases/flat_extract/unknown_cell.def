VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 2 ;
    - u_tile0/_5_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_tile0/_6_ NO_SUCH_CELL_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - u_tile0/n1 ( u_tile0/_5_ Y ) ( u_tile0/_6_ A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1215 ) ( 2300 1215 ) ;
END NETS
END DESIGN
