VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98000 70000 ) ;
COMPONENTS 9 ;
    - u_slice0 sxu_slice + FIXED ( 0 60000 ) N ;
    - u_slice1 sxu_slice + FIXED ( 22000 60000 ) N ;
    - u_slice2 sxu_slice + FIXED ( 56000 60000 ) N ;
    - u_slice3 sxu_slice + FIXED ( 78000 60000 ) N ;
    - u_slice4 sxu_slice + FIXED ( 0 0 ) FS ;
    - u_slice5 sxu_slice + FIXED ( 22000 0 ) N ;
    - u_slice6 sxu_slice + FIXED ( 56000 0 ) FS ;
    - u_slice7 sxu_slice + FIXED ( 78000 0 ) FS ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - fab_tdata[0] + NET fab_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 97965 30000 ) N ;
    - mesh_tvalid + NET mesh_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 35 12 )
        + PLACED ( 97965 31000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 48016 69965 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( -9 -9 ) ( 9 9 )
        + FIXED ( 9 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 32 + SHAPE STRIPE ( 400 0 ) ( 400 70000 ) ;
END SPECIALNETS
END DESIGN
