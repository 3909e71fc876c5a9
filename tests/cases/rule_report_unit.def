# Small unit layout for the rule report's tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
COMPONENTS 8 ;
    - u_slice0 sxu_slice + FIXED ( 12000 3000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - neighbour_left INVx1_ASAP7_75t_R + PLACED ( 1944 270 ) N ;
    - neighbour_right INVx1_ASAP7_75t_R + PLACED ( 3564 270 ) N ;
    - padding_fill FILLERxp5_ASAP7_75t_R + PLACED ( 2106 270 ) N ;
    - data_driver INVx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - row_tap TAPCELL_WITH_FILLER_ASAP7_75t_R + FIXED ( 0 270 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 1104 9965 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 15056 9965 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 10000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 10000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 144 0 ) ( 144 10000 )
      NEW M7 0 + SHAPE STRIPE ( 144 5000 ) VIA78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 272 0 ) ( 272 10000 )
      NEW M7 0 + SHAPE STRIPE ( 272 6000 ) VIA78 ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M7 ( 1104 9965 ) ( 1104 135 ) VIA67
      NEW M6 ( 1104 135 ) VIA56
      NEW M5 ( 1104 135 ) VIA45
      NEW M4 ( 1104 135 ) VIA34
      NEW M3 ( 1104 135 ) VIA23
      NEW M2 ( 1104 135 ) VIA12 ;
    - clock_slice ( clock_buffer Y ) ( u_slice0 core_clk ) ( scan_flop CLK ) + USE CLOCK
      + ROUTED M1 ( 1323 135 ) VIA12
      NEW M2 ( 1323 135 ) VIA23
      NEW M3 ( 1323 135 ) VIA34
      NEW M4 ( 1323 135 ) VIA45
      NEW M5 ( 1323 135 ) VIA56
      NEW M6 ( 1323 135 ) ( 14096 135 ) ( 14096 3080 )
      NEW M6 ( 2241 135 ) ( 2241 400 ) VIA56
      NEW M5 ( 2241 400 ) VIA45
      NEW M4 ( 2241 400 ) VIA34
      NEW M3 ( 2241 400 ) VIA23
      NEW M2 ( 2241 400 ) VIA12 ;
    - ring_clk ( PIN ring_clk ) ( u_slice0 ring_clk ) + USE CLOCK
      + ROUTED M7 ( 15056 9965 ) ( 15056 3080 ) VIA67 ;
    - data_m7 ( data_driver Y ) + USE SIGNAL
      + ROUTED M7 ( 5072 1000 ) ( 5072 5000 ) ;
END NETS
END DESIGN
