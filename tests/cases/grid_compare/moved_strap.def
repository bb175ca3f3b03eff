VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_moved_strap ;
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
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 3135 2418 ) ( 3135 7572 )
      NEW M6 32 + SHAPE STRIPE ( 3027 4688 ) ( 12000 4688 )
      NEW M6 32 + SHAPE STRIPE ( 3027 4816 ) ( 12000 4816 )
      NEW M6 32 + SHAPE STRIPE ( 3027 4816 ) ( 12000 4816 )
      NEW M7 32 + SHAPE STRIPE ( 4688 4672 ) ( 4688 7000 )
      NEW M7 32 + SHAPE STRIPE ( 4752 4672 ) ( 4752 7000 )
      NEW M7 32 + SHAPE STRIPE ( 4816 4672 ) ( 4816 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 6160 ) ( 12960 6160 )
      NEW M5 0 + SHAPE STRIPE ( 3059 4688 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3135 4688 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3211 4688 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3097 4752 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3173 4752 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3059 4816 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3135 4816 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3211 4816 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 4688 4688 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 4816 4688 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 4752 4752 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 4688 4816 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 4816 4816 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 4688 5500 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 5632 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 5764 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 5896 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6028 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6160 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6292 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6424 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6556 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6688 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4688 6820 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 5434 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 5566 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 5698 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 5830 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 5962 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6094 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6226 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6358 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6490 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6622 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6754 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4752 6886 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 5500 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 5632 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 5764 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 5896 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6028 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6160 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6292 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6424 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6556 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6688 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 4816 6820 ) VIA78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 216 + SHAPE STRIPE ( 2460 2112 ) ( 2460 7572 )
      NEW M5 216 + SHAPE STRIPE ( 3810 2112 ) ( 3810 7572 )
      NEW M6 32 + SHAPE STRIPE ( 2112 2192 ) ( 12000 2192 )
      NEW M6 32 + SHAPE STRIPE ( 2112 2256 ) ( 12000 2256 )
      NEW M7 32 + SHAPE STRIPE ( 2192 2112 ) ( 2192 7000 )
      NEW M7 32 + SHAPE STRIPE ( 2256 2112 ) ( 2256 7000 )
      NEW M5 0 + SHAPE STRIPE ( 2422 2192 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2498 2192 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2384 2256 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2460 2256 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2536 2256 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3772 2192 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3848 2192 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3734 2256 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3810 2256 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 3886 2256 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 2192 2192 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 2256 2256 ) VIA67 ;
END SPECIALNETS
END DESIGN
