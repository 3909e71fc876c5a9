# Small slice layout for the rule report's tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sxu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 6000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 111 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - clock_root BUFx2_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - ring_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - neighbour_left INVx1_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - data_driver INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 0 ) ( 96 160 )
        + FIXED ( 5000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 0 ) ( 96 160 )
        + FIXED ( 3000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 6000 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5600 ) ( 6000 5600 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M6 ( 5000 80 ) ( 5000 405 ) ( 4887 405 ) VIA56
      NEW M5 ( 4887 405 ) VIA45
      NEW M4 ( 4887 405 ) VIA34
      NEW M3 ( 4887 405 ) VIA23
      NEW M2 ( 4887 405 ) VIA12 ;
    - clock_leaf ( clock_root Y ) ( scan_flop CLK ) + USE CLOCK
      + ROUTED M1 ( 5103 405 ) VIA12
      NEW M2 ( 5103 405 ) ( 2241 405 ) ( 2241 670 ) VIA12 ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE CLOCK ;
    - data_wire ( data_driver Y ) ( ring_flop D ) + USE SIGNAL
      + ROUTED M3 ( 5500 400 ) ( 5500 3000 ) ;
END NETS
END DESIGN
