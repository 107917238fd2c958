VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 280 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in )
      + ROUTED Metal2 ( 50000 0 ) ( * 20000 ) via2
      NEW Metal3 ( 50000 20000 ) ( 60000 * ) ;
    - data_out
      + ROUTED Metal4 ( 10000 10000 ) ( * 30000 )
      NEW TopMetal1 ( 10000 30000 ) ( 40000 * ) ;
END NETS
END DESIGN
