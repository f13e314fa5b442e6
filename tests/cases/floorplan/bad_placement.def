# rast_part floorplan check, bad case: the check must fail on every fault below.
# A scan flop stands in the notch, the list SRAMs both face left, a coverage
# pin sits on the spine edge, M6 is not obstructed over the notch, scan chain 1
# is missing and a DFFHQN flop was never swapped.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92000 176000 ) ;
COMPONENTS 8 ;
    - u_list_0 fakeram_256x128 + FIXED ( 46020 540 ) N ;
    - u_list_1 fakeram_256x128 + FIXED ( 74740 540 ) N ;
    - u_cov_0 fakeregfile_64x64 + FIXED ( 37640 88000 ) FS ;
    - u_cov_1 fakeregfile_64x64 + FIXED ( 37640 147230 ) N ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_reg_b SDFHx1_ASAP7_75t_R + PLACED ( 60000 120150 ) N ;
    - u_reg_c DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 6 ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 30012 70 ) N ;
    - cov_valid + NET cov_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 31012 70 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 32012 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 33012 70 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 34012 70 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -144 ) ( 144 144 )
        + FIXED ( 1000 1000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 46000 88000 ) ( 92000 176000 ) ;
    - LAYER M2 RECT ( 46000 88000 ) ( 92000 176000 ) ;
    - LAYER M3 RECT ( 46000 88000 ) ( 92000 176000 ) ;
    - LAYER M4 RECT ( 46000 88000 ) ( 92000 176000 ) ;
    - LAYER M5 RECT ( 46000 88000 ) ( 92000 176000 ) ;
    - PLACEMENT RECT ( 46000 88000 ) ( 92000 176000 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_en ( PIN scan_en ) ( u_reg_a SE ) ( u_reg_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg_a SI ) + USE SIGNAL ;
    - qa ( u_reg_a QN ) ( u_reg_b SI ) + USE SIGNAL ;
    - qb ( u_reg_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tri_valid ( PIN tri_valid ) ( u_reg_c D ) + USE SIGNAL ;
END NETS
END DESIGN
