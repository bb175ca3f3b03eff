# Tracks for the small abstract cases, on a die of 1.024 um by 1.024 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1024 1024 ) ;
TRACKS X 12 DO 21 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 16 STEP 64 LAYER M6 ;
TRACKS X 16 DO 16 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 16 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
