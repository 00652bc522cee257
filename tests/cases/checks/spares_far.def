VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 116 DO 149 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 149 STEP 80 LAYER Pad ;
TRACKS X 116 DO 149 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M9 ;
TRACKS X 116 DO 149 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M8 ;
TRACKS X 16 DO 188 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M7 ;
TRACKS X 60 DO 249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M6 ;
TRACKS X 12 DO 250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M5 ;
TRACKS X 45 DO 332 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 333 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M3 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 44 STEP 270 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M1 ;
COMPONENTS 16 ;
    - g0 NAND2xp5_ASAP7_75t_R + PLACED ( 1890 1890 ) FS ;
    - i0 INVx2_ASAP7_75t_SL + PLACED ( 2862 1890 ) FS ;
    - i1 INVx2_ASAP7_75t_SL + PLACED ( 2376 1890 ) FS ;
    - o0 BUFx2_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1134 2160 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
    - r8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - r9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) FS ;
    - spare_0_0_inv0 INVx1_ASAP7_75t_L + PLACED ( 50166 4320 ) N ;
    - spare_0_0_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 50004 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5196 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5292 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5772 42 ) N ;
END PINS
NETS 16 ;
    - a0 ( i1 A ) ( i0 Y ) + USE SIGNAL ;
    - a1 ( i1 Y ) ( g0 A ) + USE SIGNAL ;
    - a2 ( r4 D ) ( g0 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r9 CLK ) ( r8 CLK ) ( r7 CLK ) ( r6 CLK ) ( r5 CLK ) ( r4 CLK ) ( r3 CLK )
      ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( r0 D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( o0 Y ) + USE SIGNAL ;
    - n0 ( r1 D ) ( r0 QN ) + USE SIGNAL ;
    - n1 ( r2 D ) ( r1 QN ) ( g0 B ) + USE SIGNAL ;
    - n2 ( r3 D ) ( r2 QN ) + USE SIGNAL ;
    - n3 ( r3 QN ) ( i0 A ) + USE SIGNAL ;
    - n4 ( r5 D ) ( r4 QN ) + USE SIGNAL ;
    - n5 ( r6 D ) ( r5 QN ) + USE SIGNAL ;
    - n6 ( r7 D ) ( r6 QN ) + USE SIGNAL ;
    - n7 ( r8 D ) ( r7 QN ) ( o0 A ) + USE SIGNAL ;
    - n8 ( r9 D ) ( r8 QN ) + USE SIGNAL ;
    - spare_0_0_lo1 ( spare_0_0_tie1 L ) ( spare_0_0_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
