VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102160 6480 ) ;
ROW ROW_0 asap7sc7p5t 1080 270 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 810 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1080 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1350 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 1620 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 1890 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2160 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 2430 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 2700 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 2970 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 3240 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 3510 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 3780 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4050 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 4320 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 4590 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 4860 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5130 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 5400 FS DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - spare0_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 5000 2700 ) N ;
    - spare0_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 5200 2700 ) N ;
    - spare0_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - spare0_dff0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5800 2700 ) N ;
    - spare1_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 12000 2700 ) N ;
    - spare1_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 12200 2700 ) N ;
    - spare1_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 12400 2700 ) N ;
    - spare1_dff0 DFFHQNx1_ASAP7_75t_L + PLACED ( 12800 2700 ) N ;
END COMPONENTS
NETS 2 ;
    - spare0_low ( spare0_tie_low L ) ( spare0_nand0 A ) ( spare0_nand0 B ) ( spare0_dff0 D ) ( spare0_dff0 CLK ) + USE SIGNAL ;
    - spare1_low ( spare1_tie_low L ) ( spare1_nand0 A ) ( spare1_nand0 B ) ( spare1_dff0 D ) ( spare1_dff0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
