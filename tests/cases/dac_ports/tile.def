VERSION 5.8 ;
DESIGN ppg_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - output0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
NETS 3 ;
    - dac_data[0] ( PIN dac_data[0] ) ( output0 Y ) + USE SIGNAL ;
    - dac_marker[0] ( PIN dac_marker[0] ) ( output1 Y ) + USE SIGNAL ;
    - data ( logic0 Y ) ( output0 A ) ( output1 A ) + USE SIGNAL ;
END NETS
END DESIGN
