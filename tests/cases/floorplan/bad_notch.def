# rast_part floorplan check, bad case: the rectangle is 108.864 um wide, but
# the notch keep-out stays at 46 x 88 um instead of a quarter of the rectangle
# (54.432 x 88 um). The check must fail on the notch's placement blockage and
# routing obstructions.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108864 176000 ) ;
COMPONENTS 5 ;
    - u_list_0 fakeram_256x128 + FIXED ( 54432 540 ) FN ;
    - u_list_1 fakeram_256x128 + FIXED ( 83152 540 ) N ;
    - u_cov_0 fakeregfile_64x64 + FIXED ( 46072 88000 ) FS ;
    - u_cov_1 fakeregfile_64x64 + FIXED ( 46072 147230 ) N ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
END COMPONENTS
PINS 2 ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 30012 70 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -144 ) ( 144 144 )
        + FIXED ( 1000 1000 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - LAYER M2 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - LAYER M3 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - LAYER M4 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - LAYER M5 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - LAYER M6 RECT ( 62864 88000 ) ( 108864 176000 ) ;
    - PLACEMENT RECT ( 62864 88000 ) ( 108864 176000 ) ;
END BLOCKAGES
NETS 1 ;
    - tri_valid ( PIN tri_valid ) ( u_reg_a D ) + USE SIGNAL ;
END NETS
END DESIGN
