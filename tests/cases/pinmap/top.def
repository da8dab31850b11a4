# pins and partitions of the routed fmc_top, cut down for test-handoff-pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2636000 2136000 ) ;
COMPONENTS 5 ;
    - u_part_ne fmc_part + FIXED ( 1338240 1226000 ) N ;
    - u_part_nw fmc_part + FIXED ( 30240 1226000 ) N ;
    - u_part_se fmc_part + FIXED ( 1338240 30000 ) FS ;
    - u_part_sw fmc_part + FIXED ( 30240 30000 ) FS ;
    - u_reset.seq_ready$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1536960 1009260 ) FN ;
END COMPONENTS
PINS 14 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -2500 ) ( 1000 2500 )
        + LAYER TopMetal2 ( -2635000 -2500 ) ( -2633000 2500 )
        + LAYER TopMetal2 ( -2635000 -2500 ) ( 1000 2500 ) ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 1146180 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 1022280 ) N ;
    - cmp_nw_data[0] + NET cmp_nw_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 840480 2135500 ) N ;
    - cmp_sw_valid + NET cmp_sw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1061280 500 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1050840 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 1020180 ) N ;
    - fab_rst_n + NET fab_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 1018080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 934080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 938280 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2635500 1015980 ) N ;
    - seq_valid + NET seq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1065960 ) N ;
    - vec_clk + NET vec_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1058400 ) N ;
    - vec_rst_n + NET vec_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1054620 ) N ;
END PINS
END DESIGN
