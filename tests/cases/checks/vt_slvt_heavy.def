VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 180 BY 1 STEP 54 0 ;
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
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 24 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5832 6210 ) FS ;
    - clkbuf_1_0__f_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4590 5670 ) FS ;
    - clkbuf_1_1__f_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7182 5940 ) N ;
    - g0 NAND2xp5_ASAP7_75t_R + PLACED ( 5724 5130 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5346 2700 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6210 6210 ) FS ;
    - hold3 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6426 5130 ) FS ;
    - hold4 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6804 5940 ) N ;
    - hold5 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 5940 ) N ;
    - hold6 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5076 6210 ) FS ;
    - hold7 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5454 6210 ) FS ;
    - hold8 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6588 6210 ) FS ;
    - hold9 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5724 1620 ) N ;
    - i0 INVx2_ASAP7_75t_SL + PLACED ( 6372 6480 ) N ;
    - i1 INVx2_ASAP7_75t_SL + PLACED ( 6048 5130 ) FS ;
    - o0 BUFx2_ASAP7_75t_R + PLACED ( 8208 5670 ) FS ;
    - r0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4374 5400 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4644 5940 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4968 5670 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5724 5940 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5508 5400 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 6048 5670 ) FS ;
    - r6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 6696 5400 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7128 5670 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5868 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6060 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5964 42 ) N ;
END PINS
NETS 26 ;
    - a0 ( i1 A ) ( i0 Y ) + USE SIGNAL ;
    - a1 ( i1 Y ) ( g0 A ) + USE SIGNAL ;
    - a2 ( r4 D ) ( g0 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
    - clknet_0_clk ( clkbuf_1_1__f_clk A ) ( clkbuf_1_0__f_clk A ) ( clkbuf_0_clk Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
    - clknet_1_0__leaf_clk ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r4 CLK ) ( clkbuf_1_0__f_clk Y ) + USE CLOCK ;
    - clknet_1_1__leaf_clk ( r3 CLK ) ( r5 CLK ) ( r6 CLK ) ( r7 CLK ) ( clkbuf_1_1__f_clk Y ) + USE CLOCK ;
    - din ( PIN din ) ( hold9 A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( o0 Y ) + USE SIGNAL ;
    - n0 ( hold6 A ) ( r0 QN ) + USE SIGNAL ;
    - n1 ( hold7 A ) ( r1 QN ) + USE SIGNAL ;
    - n2 ( hold2 A ) ( r2 QN ) + USE SIGNAL ;
    - n3 ( hold8 A ) ( r3 QN ) + USE SIGNAL ;
    - n4 ( hold3 A ) ( r4 QN ) + USE SIGNAL ;
    - n5 ( hold4 A ) ( r5 QN ) + USE SIGNAL ;
    - n6 ( hold5 A ) ( r6 QN ) + USE SIGNAL ;
    - n7 ( r7 QN ) ( o0 A ) + USE SIGNAL ;
    - net1 ( r0 D ) ( hold1 Y ) + USE SIGNAL ;
    - net2 ( r3 D ) ( hold2 Y ) + USE SIGNAL ;
    - net3 ( r5 D ) ( hold3 Y ) + USE SIGNAL ;
    - net4 ( r6 D ) ( hold4 Y ) + USE SIGNAL ;
    - net5 ( r7 D ) ( hold5 Y ) + USE SIGNAL ;
    - net6 ( r1 D ) ( hold6 Y ) + USE SIGNAL ;
    - net7 ( r2 D ) ( g0 B ) ( hold7 Y ) + USE SIGNAL ;
    - net8 ( i0 A ) ( hold8 Y ) + USE SIGNAL ;
    - net9 ( hold1 A ) ( hold9 Y ) + USE SIGNAL ;
END NETS
END DESIGN
