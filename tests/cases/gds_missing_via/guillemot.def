# Via2_missing is defined nowhere, so flow/gds.py must stop with a lost via.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guillemot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2934000 2934000 ) ;
NETS 1 ;
    - probe + USE SIGNAL
      + ROUTED Metal2 ( 1000000 1000000 ) ( 1000000 1010000 ) Via2_missing
      NEW Metal3 ( 1000000 1010000 ) ( 1010000 1010000 ) Via2_YX
      NEW Metal1 ( 1000000 1000000 ) ( 1005000 * ) Via1_XX ;
END NETS
END DESIGN
