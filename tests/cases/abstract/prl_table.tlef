# Technology for prl_table.lef: M6 and M7 with a spacing table of three widths and three run lengths
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0 0.5 0.9
    WIDTH 0.0 0.032 0.032 0.032
    WIDTH 0.05 0.032 0.072 0.072
    WIDTH 0.1 0.032 0.072 0.1 ;
END M6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0 0.5 0.9
    WIDTH 0.0 0.032 0.032 0.032
    WIDTH 0.05 0.032 0.072 0.072
    WIDTH 0.1 0.032 0.072 0.1 ;
END M7

END LIBRARY
