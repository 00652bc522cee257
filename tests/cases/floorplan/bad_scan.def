VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117882 131490 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1957 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 1080 130070 N DO 1957 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - u_accum.u_ram fakeram7_64x256 + FIXED ( 1080 83520 ) FN ;
    - u_state.u_ram fakeram7_64x256 + FIXED ( 1080 35950 ) FN ;
    - u_bank0.u_regfile fakeregfile_128x64 + FIXED ( 38330 1080 ) FN ;
    - u_bank1.u_regfile fakeregfile_128x64 + FIXED ( 62690 1080 ) N ;
    - fill_0 TESTFILL + PLACED ( 40000 44000 ) N ;
    - fill_1 TESTFILL + PLACED ( 40000 55000 ) N ;
    - fill_2 TESTFILL + PLACED ( 40000 66000 ) N ;
    - fill_3 TESTFILL + PLACED ( 40000 77000 ) N ;
    - fill_4 TESTFILL + PLACED ( 40000 84490 ) N ;
    - fill_5 TESTFILL + PLACED ( 52500 44000 ) N ;
    - fill_6 TESTFILL + PLACED ( 52500 55000 ) N ;
    - fill_7 TESTFILL + PLACED ( 52500 66000 ) N ;
    - fill_8 TESTFILL + PLACED ( 52500 77000 ) N ;
    - fill_9 TESTFILL + PLACED ( 52500 84490 ) N ;
    - fill_10 TESTFILL + PLACED ( 65000 44000 ) N ;
    - fill_11 TESTFILL + PLACED ( 65000 55000 ) N ;
    - fill_12 TESTFILL + PLACED ( 65000 66000 ) N ;
    - fill_13 TESTFILL + PLACED ( 65000 77000 ) N ;
    - fill_14 TESTFILL + PLACED ( 65000 84490 ) N ;
    - fill_15 TESTFILL + PLACED ( 77500 44000 ) N ;
    - fill_16 TESTFILL + PLACED ( 77500 55000 ) N ;
    - fill_17 TESTFILL + PLACED ( 77500 66000 ) N ;
    - fill_18 TESTFILL + PLACED ( 77500 77000 ) N ;
    - fill_19 TESTFILL + PLACED ( 77500 84490 ) N ;
    - fill_20 TESTFILL + PLACED ( 90000 44000 ) N ;
    - fill_21 TESTFILL + PLACED ( 90000 55000 ) N ;
    - fill_22 TESTFILL + PLACED ( 90000 66000 ) N ;
    - fill_23 TESTFILL + PLACED ( 90000 77000 ) N ;
    - fill_24 TESTFILL + PLACED ( 90000 84490 ) N ;
    - u_chain0.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 45000 100490 ) N ;
    - u_chain0.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 45000 100760 ) N ;
    - u_chain1.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 48000 100490 ) N ;
    - u_chain1.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 48000 100760 ) N ;
    - u_chain2.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 51000 100490 ) N ;
    - u_chain2.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 51000 100760 ) N ;
    - u_chain3.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 54000 100490 ) N ;
    - u_chain3.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 54000 100760 ) N ;
    - u_chain4.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 57000 100490 ) N ;
    - u_chain4.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 57000 100760 ) N ;
END COMPONENTS
PINS 25 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 105868 131490 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 105268 131490 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 104668 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 104068 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 103468 131490 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 102868 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 102268 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 101668 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 101068 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 100468 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 99868 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 99268 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 98668 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 98068 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 97468 0 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 48690 0 ) N ;
    - rst_smp_n + NET rst_smp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 49290 0 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 49890 0 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 50490 0 ) N ;
    - smp_data[2] + NET smp_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 51090 0 ) N ;
    - smp_data[3] + NET smp_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 51690 0 ) N ;
    - smp_data[4] + NET smp_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 52290 0 ) N ;
    - smp_data[5] + NET smp_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 52890 0 ) N ;
    - smp_data[6] + NET smp_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 53490 0 ) N ;
    - smp_data[7] + NET smp_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 54090 0 ) N ;
END PINS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.q\[0\] SI ) + USE SIGNAL ;
    - u_chain0.q\[0\]_qn ( u_chain0.q\[0\] QN ) ( u_chain0.q\[1\] SI ) + USE SIGNAL ;
    - u_chain0.q\[1\]_qn ( u_chain0.q\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.q\[0\] SI ) + USE SIGNAL ;
    - u_chain1.q\[0\]_qn ( u_chain1.q\[0\] QN ) ( u_chain1.q\[1\] SI ) + USE SIGNAL ;
    - u_chain1.q\[1\]_qn ( u_chain1.q\[1\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.q\[0\] SI ) + USE SIGNAL ;
    - u_chain2.q\[0\]_qn ( u_chain2.q\[0\] QN ) ( u_chain2.q\[1\] SI ) + USE SIGNAL ;
    - u_chain2.q\[1\]_qn ( u_chain2.q\[1\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.q\[0\] SI ) + USE SIGNAL ;
    - u_chain3.q\[0\]_qn ( u_chain3.q\[0\] QN ) ( u_chain3.q\[1\] SI ) + USE SIGNAL ;
    - u_chain3.q\[1\]_qn ( u_chain3.q\[1\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.q\[0\] SI ) + USE SIGNAL ;
    - u_chain4.q\[0\]_qn ( u_chain4.q\[0\] QN ) ( u_chain4.q\[1\] SI ) + USE SIGNAL ;
    - u_chain4.q\[1\]_qn ( u_chain4.q\[1\] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_chain0.q\[0\] CLK ) ( u_chain0.q\[1\] CLK ) ( u_chain1.q\[0\] CLK ) ( u_chain1.q\[1\] CLK ) ( u_chain2.q\[0\] CLK ) ( u_chain2.q\[1\] CLK ) ( u_chain3.q\[0\] CLK ) ( u_chain3.q\[1\] CLK ) ( u_chain4.q\[0\] CLK ) ( u_chain4.q\[1\] CLK ) + USE SIGNAL ;
    - clk_smp ( PIN clk_smp ) + USE SIGNAL ;
END NETS
END DESIGN
