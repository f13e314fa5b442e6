# Bad case for scripts/check_top_lanes.py: the top's partitions and lanes as
# placed, with u_lane_2 moved 50 um toward the spine, into its partition's L.
VERSION 5.8 ;
DESIGN rast_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480688 371800 ) ;
COMPONENTS 16 ;
    - u_lane_0 ser_lane + FIXED ( 81756 280808 ) N ;
    - u_lane_1 ser_lane + FIXED ( 196044 280808 ) N ;
    - u_lane_2 ser_lane + FIXED ( 310332 230808 ) N ;
    - u_lane_3 ser_lane + FIXED ( 424572 280808 ) N ;
    - u_lane_4 ser_lane + FIXED ( 81756 5024 ) FS ;
    - u_lane_5 ser_lane + FIXED ( 196044 5024 ) FS ;
    - u_lane_6 ser_lane + FIXED ( 310332 5024 ) FS ;
    - u_lane_7 ser_lane + FIXED ( 424572 5024 ) FS ;
    - u_part_0 rast_part + FIXED ( 27600 191808 ) N ;
    - u_part_1 rast_part + FIXED ( 141888 191808 ) N ;
    - u_part_2 rast_part + FIXED ( 256176 191808 ) N ;
    - u_part_3 rast_part + FIXED ( 370416 191808 ) N ;
    - u_part_4 rast_part + FIXED ( 27600 4024 ) FS ;
    - u_part_5 rast_part + FIXED ( 141888 4024 ) FS ;
    - u_part_6 rast_part + FIXED ( 256176 4024 ) FS ;
    - u_part_7 rast_part + FIXED ( 370416 4024 ) FS ;
END COMPONENTS
END DESIGN
