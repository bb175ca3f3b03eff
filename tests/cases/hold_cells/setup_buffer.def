VERSION 5.8 ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
PINS 2 ;
    - phy_rx_valid + NET phy_rx_valid + DIRECTION INPUT + USE SIGNAL ;
    - sw_data_valid + NET sw_data_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 4 ;
    - hold101 HB1xp67_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - input7 HB1xp67_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - output12 BUFx4_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - rebuffer9 HB2xp67_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - phy_rx_valid ( PIN phy_rx_valid ) ( input7 A ) + USE SIGNAL ;
    - net7 ( input7 Y ) ( hold101 A ) + USE SIGNAL ;
    - net8 ( hold101 Y ) ( rebuffer9 A ) + USE SIGNAL ;
    - sw_data_valid ( PIN sw_data_valid ) ( output12 Y ) + USE SIGNAL ;
END NETS
END DESIGN
