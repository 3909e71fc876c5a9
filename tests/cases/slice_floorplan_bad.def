VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sxu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 20000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_store.g_bank\[0\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 2000 5000 ) E + HALO 1000 1000 1000 1000 ;
    - u_store.g_bank\[1\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 30000 5000 ) N ;
    - u_store.g_bank\[2\].u_bank.u_macro fakeregfile_64x64 + PLACED ( 46000 5000 ) FN + HALO 1000 1000 1000 1000 ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 39958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -80 ) ( 96 80 )
        + FIXED ( 30000 80 ) N ;
    - vtx_data[0] + NET vtx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -42 ) ( 32 42 )
        + FIXED ( 2200 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2096 42 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_first_out ( chain_first QN ) ( chain_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain_first CLK ) ( chain_second CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_second SE ) + USE SIGNAL ;
END NETS
END DESIGN
