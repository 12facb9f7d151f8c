VERSION 5.8 ;
DESIGN ppg_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - u_lane0 ppg_tile + FIXED ( 0 0 ) N ;
    - u_lane1 ppg_tile + FIXED ( 10000 0 ) N ;
    - u_lane2 ppg_tile + FIXED ( 20000 0 ) N ;
    - u_lane3 ppg_tile + FIXED ( 30000 0 ) N ;
    - u_lane4 ppg_tile + FIXED ( 40000 0 ) N ;
    - u_lane5 ppg_tile + FIXED ( 50000 0 ) N ;
    - u_lane6 ppg_tile + FIXED ( 60000 0 ) N ;
    - u_lane7 ppg_tile + FIXED ( 70000 0 ) N ;
    - spare0 BUFx2_ASAP7_75t_R + PLACED ( 0 90000 ) N ;
END COMPONENTS
NETS 16 ;
    - dac0_data[0] ( PIN dac0_data[0] ) ( u_lane0 dac_data[0] ) + USE SIGNAL ;
    - dac0_marker[0] ( PIN dac0_marker[0] ) ( u_lane0 dac_marker[0] ) + USE SIGNAL ;
    - dac1_data[0] ( PIN dac1_data[0] ) ( u_lane1 dac_data[0] ) + USE SIGNAL ;
    - dac1_marker[0] ( PIN dac1_marker[0] ) ( u_lane1 dac_marker[0] ) + USE SIGNAL ;
    - dac2_data[0] ( PIN dac2_data[0] ) ( u_lane2 dac_data[0] ) + USE SIGNAL ;
    - dac2_marker[0] ( PIN dac2_marker[0] ) ( u_lane2 dac_marker[0] ) + USE SIGNAL ;
    - dac3_data[0] ( PIN dac3_data[0] ) ( u_lane3 dac_data[0] ) + USE SIGNAL ;
    - dac3_marker[0] ( PIN dac3_marker[0] ) ( u_lane3 dac_marker[0] ) + USE SIGNAL ;
    - dac4_data[0] ( PIN dac4_data[0] ) ( u_lane4 dac_data[0] ) + USE SIGNAL ;
    - dac4_marker[0] ( PIN dac4_marker[0] ) ( u_lane4 dac_marker[0] ) + USE SIGNAL ;
    - dac5_data[0] ( PIN dac5_data[0] ) ( u_lane5 dac_data[0] ) + USE SIGNAL ;
    - dac5_marker[0] ( PIN dac5_marker[0] ) ( u_lane5 dac_marker[0] ) + USE SIGNAL ;
    - dac6_data[0] ( PIN dac6_data[0] ) ( u_lane6 dac_data[0] ) + USE SIGNAL ;
    - dac6_marker[0] ( PIN dac6_marker[0] ) ( u_lane6 dac_marker[0] ) + USE SIGNAL ;
    - dac7_data[0] ( PIN dac7_data[0] ) ( u_lane7 dac_data[0] ) + USE SIGNAL ;
    - dac7_marker[0] ( PIN dac7_marker[0] ) ( u_lane7 dac_marker[0] ) + USE SIGNAL ;
END NETS
END DESIGN
