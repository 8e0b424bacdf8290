VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_trunk ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - trunk_a ( buffer_b A ) ( buffer_a X ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 10000 10000 ) ( * 410000 )
      NEW Metal5 TAPER ( 10000 410000 ) ( 510000 * ) ;
    - trunk_b ( buffer_c A ) ( buffer_b X ) + USE CLOCK + NONDEFAULTRULE clock_trunk ;
END NETS
END DESIGN
