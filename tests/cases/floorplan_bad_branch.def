VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268000 44000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4922 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4922 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 4922 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 4922 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 42660 N DO 4922 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - table0 fakeregfile_128x64 + FIXED ( 150012 5130 ) FN ;
    - table1 fakeregfile_128x64 + FIXED ( 162000 5130 ) N ;
    - table2 fakeregfile_128x64 + FIXED ( 190000 5130 ) N ;
    - table3 fakeregfile_128x64 + PLACED ( 220000 5130 ) W ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 22000 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 20000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 30000 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ;
    - dac_data[0] ( PIN dac_data[0] ) ;
    - in_valid ( PIN in_valid ) ;
END NETS
END DESIGN
