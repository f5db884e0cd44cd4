VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- first BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- second BUFx2_ASAP7_75t_L + PLACED ( 270 0 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 540 0 ) N ;
END COMPONENTS
END DESIGN
