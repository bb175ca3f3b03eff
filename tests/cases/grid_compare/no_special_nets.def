VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_reference ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 9720 ) ;
ROW ROW_0 asap7sc7p5t_pg 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t_pg 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t_pg 2160 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t_pg 2160 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t_pg 2160 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t_pg 2160 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t_pg 2160 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t_pg 2160 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t_pg 2160 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t_pg 2160 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t_pg 2160 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t_pg 2160 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t_pg 2160 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t_pg 2160 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t_pg 2160 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t_pg 2160 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t_pg 2160 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t_pg 2160 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t_pg 2160 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t_pg 2160 7290 FS DO 200 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 150 STEP 64 LAYER M6 ;
TRACKS X 16 DO 236 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_32_32_1_1 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  + ROWCOL 1 1  ;
END VIAS
END DESIGN
