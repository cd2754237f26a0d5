VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 162 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 162 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 162 BY 1 STEP 54 0 ;
END DESIGN
