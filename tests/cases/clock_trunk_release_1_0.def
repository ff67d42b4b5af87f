# cut of the release 1.0 layout (commit 9147b48) by scripts/cut_clock_case.py: core_clk to clknet_leaf_3_core_clk, and ring_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kidwelly_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2464320 ) ( 2198800 2464320 ) ( 2198800 1085280 ) ( 3930240 1085280 ) ( 3930240 0 ) ;
VIAS 4 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
COMPONENTS 16 ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__inv_4 + SOURCE TIMING + PLACED ( 2186380 1082560 ) N ;
    - clkbuf_0_ring_clk sky130_fd_sc_hd__inv_12 + SOURCE TIMING + PLACED ( 10120 1898560 ) N ;
    - clkbuf_1_0_0_core_clk sky130_fd_sc_hd__clkinv_8 + SOURCE TIMING + PLACED ( 1945800 1074400 ) FS ;
    - clkbuf_2_0_0_core_clk sky130_fd_sc_hd__clkinv_16 + SOURCE TIMING + PLACED ( 1769160 832320 ) N ;
    - clkbuf_3_0_0_core_clk sky130_fd_sc_hd__inv_12 + SOURCE TIMING + PLACED ( 1307780 1074400 ) FS ;
    - clkbuf_3_1_0_core_clk sky130_fd_sc_hd__clkinv_4 + SOURCE TIMING + PLACED ( 1676700 832320 ) N ;
    - clkbuf_3_2_0_core_clk sky130_fd_sc_hd__clkinv_8 + SOURCE TIMING + PLACED ( 1873580 832320 ) N ;
    - clkbuf_4_3_0_core_clk sky130_fd_sc_hd__inv_12 + SOURCE TIMING + PLACED ( 2232840 832320 ) N ;
    - clkbuf_5_2__f_core_clk sky130_fd_sc_hd__inv_16 + SOURCE TIMING + PLACED ( 2701580 832320 ) N ;
    - clkbuf_6_8_0_core_clk sky130_fd_sc_hd__buf_12 + SOURCE TIMING + PLACED ( 3198380 816000 ) N ;
    - clkbuf_7_15_0_core_clk sky130_fd_sc_hd__buf_6 + SOURCE TIMING + PLACED ( 3484500 832320 ) N ;
    - clkbuf_leaf_2_core_clk sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 2729180 832320 ) N ;
    - clkbuf_leaf_3_core_clk sky130_fd_sc_hd__buf_8 + SOURCE TIMING + PLACED ( 3146400 832320 ) N ;
    - clkbuf_leaf_8_core_clk sky130_fd_sc_hd__buf_8 + SOURCE TIMING + PLACED ( 3038300 832320 ) N ;
    - core_clk_delay_011445 sky130_fd_sc_hd__buf_8 + SOURCE TIMING + PLACED ( 2183160 1085280 ) FS ;
    - gate_clock8110 sky130_fd_sc_hd__clkbuf_1 + SOURCE TIMING + PLACED ( 3086140 832320 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2220880 1084755 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1899930 ) N ;
END PINS
NETS 10 ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK
      + ROUTED met3 TAPER ( 555 1899580 ) RECT ( 55 150 245 200 ) 
      NEW met3 TAPER ( 460 1899580 ) ( * 1899930 )
      NEW met3 ( 1820 1899580 ) ( 10810 * )
      NEW met3 TAPER ( 460 1899580 ) ( 1820 * )
      NEW met2 ( 10810 1899580 ) ( * 1899750 )
      NEW met1 TAPER ( 10810 1899750 ) ( 11270 * )
      NEW met2 ( 10810 1899580 ) M2M3_PR
      NEW met1 ( 10810 1899750 ) M1M2_PR
      NEW li1 TAPER ( 11270 1899750 ) L1M1_PR ;
    - core_clk ( PIN core_clk ) ( core_clk_delay_011445 A ) + USE CLOCK
      + ROUTED met2 TAPER ( 2220650 1084675 ) RECT ( 70 -165 160 25 ) 
      NEW met3 ( 2199030 1082220 ) ( * 1082900 )
      NEW met3 ( 2188910 1082220 ) ( * 1082900 )
      NEW met3 ( 2187530 1082900 ) ( * 1083580 )
      NEW met3 ( 2186610 1083580 ) ( * 1084260 )
      NEW met3 ( 2185230 1084260 ) ( 2186610 * )
      NEW met3 ( 2186610 1083580 ) ( 2187530 * )
      NEW met3 TAPER ( 2219290 1082900 ) ( 2220650 * )
      NEW met3 ( 2199030 1082900 ) ( 2219290 * )
      NEW met3 ( 2187530 1082900 ) ( 2188910 * )
      NEW met3 ( 2188910 1082220 ) ( 2199030 * )
      NEW met2 TAPER ( 2220650 1083340 ) ( * 1084770 )
      NEW met2 ( 2220650 1082900 ) ( * 1083340 )
      NEW met2 ( 2185230 1084260 ) ( * 1086470 )
      NEW met2 TAPER ( 2220650 1084770 ) ( 2220880 * )
      NEW met1 ( 2185230 1086470 ) ( * 1086810 )
      NEW met1 ( 2184990 1086810 ) ( 2185230 * )
      NEW met1 TAPER ( 2184310 1086810 ) ( 2184990 * )
      NEW met2 ( 2185230 1084260 ) M2M3_PR
      NEW met2 ( 2220650 1082900 ) M2M3_PR
      NEW met1 ( 2185230 1086470 ) M1M2_PR
      NEW li1 TAPER ( 2184310 1086810 ) L1M1_PR ;
    - core_clk_delay_010259 ( core_clk_delay_011445 X ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED met2 TAPER ( 2187070 1085620 ) ( * 1086130 )
      NEW met2 ( 2187070 1083920 ) ( * 1085620 )
      NEW met2 TAPER ( 2187070 1083750 ) ( * 1083920 )
      NEW met1 TAPER ( 2187070 1086130 ) ( 2187620 * )
      NEW met1 TAPER ( 2187070 1086130 ) M1M2_PR
      NEW met1 TAPER ( 2187070 1083750 ) M1M2_PR
      NEW li1 TAPER ( 2187620 1086130 ) L1M1_PR
      NEW li1 TAPER ( 2187070 1083750 ) L1M1_PR ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_1_0_0_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 2122900 1070660 ) ( * 1080860 )
      NEW met4 ( 1957300 1070660 ) ( * 1074740 )
      NEW met3 ( 2174650 1084260 ) ( * 1084940 )
      NEW met3 ( 2160850 1080180 ) ( * 1080860 )
      NEW met3 ( 2157630 1080180 ) ( * 1080860 )
      NEW met3 ( 2174650 1084940 ) ( 2182010 * )
      NEW met3 ( 2168210 1084260 ) ( 2174650 * )
      NEW met3 ( 2160850 1080860 ) ( 2168210 * )
      NEW met3 ( 2122900 1080860 ) ( 2157630 * )
      NEW met3 ( 2157630 1080180 ) ( 2160850 * )
      NEW met3 ( 1950170 1074740 ) ( 1957300 * )
      NEW met3 ( 1957300 1070660 ) ( 2122900 * )
      NEW met2 ( 2182010 1084430 ) ( * 1084940 )
      NEW met2 ( 2168210 1080860 ) ( * 1084260 )
      NEW met2 TAPER ( 1950170 1075760 ) ( * 1075930 )
      NEW met2 ( 1950170 1074740 ) ( * 1075760 )
      NEW met1 TAPER ( 2186390 1084430 ) ( 2187070 * )
      NEW met1 ( 2182010 1084430 ) ( 2186390 * )
      NEW met3 ( 2122900 1080860 ) M3M4_PR
      NEW met3 ( 1957300 1074740 ) M3M4_PR
      NEW met3 ( 2122900 1070660 ) M3M4_PR
      NEW met3 ( 1957300 1070660 ) M3M4_PR
      NEW met2 ( 2182010 1084940 ) M2M3_PR
      NEW met2 TAPER ( 2168210 1084260 ) M2M3_PR
      NEW met2 TAPER ( 2168210 1080860 ) M2M3_PR
      NEW met2 ( 1950170 1074740 ) M2M3_PR
      NEW met1 ( 2182010 1084430 ) M1M2_PR
      NEW met1 TAPER ( 1950170 1075930 ) M1M2_PR
      NEW li1 TAPER ( 2187070 1084430 ) L1M1_PR
      NEW li1 TAPER ( 1950170 1075930 ) L1M1_PR ;
    - clknet_1_0_0_core_clk ( clkbuf_1_0_0_core_clk Y ) ( clkbuf_2_0_0_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 1943500 1056380 ) ( * 1074740 )
      NEW met4 ( 1924870 876860 ) ( * 1056380 )
      NEW met4 ( 1897270 836060 ) ( * 876860 )
      NEW met3 ( 1943500 1074740 ) ( 1946030 * )
      NEW met3 ( 1924870 1056380 ) ( 1943500 * )
      NEW met3 ( 1897270 876860 ) ( 1924870 * )
      NEW met3 ( 1779510 836060 ) ( 1897270 * )
      NEW met2 TAPER ( 1946030 1074740 ) ( * 1075930 )
      NEW met2 ( 1779510 833680 ) ( * 836060 )
      NEW met2 TAPER ( 1779510 833510 ) ( * 833680 )
      NEW met1 TAPER ( 1946000 1075930 ) ( 1946030 * )
      NEW met3 ( 1943500 1074740 ) M3M4_PR
      NEW met3 ( 1943500 1056380 ) M3M4_PR
      NEW met3 ( 1924870 1056380 ) M3M4_PR
      NEW met3 ( 1924870 876860 ) M3M4_PR
      NEW met3 ( 1897270 876860 ) M3M4_PR
      NEW met3 ( 1897270 836060 ) M3M4_PR
      NEW met2 ( 1946030 1074740 ) M2M3_PR
      NEW met2 ( 1779510 836060 ) M2M3_PR
      NEW met1 TAPER ( 1946030 1075930 ) M1M2_PR
      NEW met1 TAPER ( 1779510 833510 ) M1M2_PR
      NEW li1 TAPER ( 1946000 1075930 ) L1M1_PR
      NEW li1 TAPER ( 1779510 833510 ) L1M1_PR ;
    - clknet_2_0_0_core_clk ( clkbuf_2_0_0_core_clk Y ) ( clkbuf_3_0_0_core_clk A ) ( clkbuf_3_1_0_core_clk A ) ( clkbuf_3_2_0_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 1870360 828580 ) ( * 832660 )
      NEW met4 ( 1801360 828580 ) ( * 831300 )
      NEW met4 ( 1777900 831300 ) ( * 835380 )
      NEW met4 ( 1759270 835380 ) ( * 836060 )
      NEW met4 ( 1695790 836060 ) ( * 836740 )
      NEW met4 ( 1681300 833340 ) ( * 836740 )
      NEW met4 ( 1662670 836740 ) ( * 911540 )
      NEW met4 ( 1648870 911540 ) ( * 915620 )
      NEW met4 ( 1612990 915620 ) ( * 919700 )
      NEW met4 ( 1607470 919700 ) ( * 923100 )
      NEW met4 ( 1579870 921060 ) ( * 923100 )
      NEW met4 ( 1552270 912900 ) ( * 921060 )
      NEW met4 ( 1457050 912900 ) ( * 921060 )
      NEW met4 ( 1372870 921740 ) ( * 923780 )
      NEW met4 ( 1336300 922420 ) ( * 923780 )
      NEW met4 ( 1317670 922420 ) ( * 1077460 )
      NEW met3 ( 1312610 1077460 ) ( 1317670 * )
      NEW met3 ( 1336300 923780 ) ( 1372870 * )
      NEW met3 ( 1579870 923100 ) ( 1607470 * )
      NEW met3 ( 1317670 922420 ) ( 1336300 * )
      NEW met3 ( 1372870 921740 ) ( 1392650 * )
      NEW met3 ( 1552270 921060 ) ( 1579870 * )
      NEW met3 ( 1392650 921060 ) ( 1457050 * )
      NEW met3 ( 1607470 919700 ) ( 1612990 * )
      NEW met3 ( 1612990 915620 ) ( 1648870 * )
      NEW met3 ( 1457050 912900 ) ( 1552270 * )
      NEW met3 ( 1648870 911540 ) ( 1662670 * )
      NEW met3 ( 1681300 836740 ) ( 1695790 * )
      NEW met3 ( 1662670 836740 ) ( 1681300 * )
      NEW met3 ( 1695790 836060 ) ( 1759270 * )
      NEW met3 ( 1775370 835380 ) ( 1777900 * )
      NEW met3 ( 1759270 835380 ) ( 1775370 * )
      NEW met3 ( 1679230 833340 ) ( 1681300 * )
      NEW met3 ( 1870360 832660 ) ( 1874270 * )
      NEW met3 ( 1777900 831300 ) ( 1801360 * )
      NEW met3 ( 1801360 828580 ) ( 1870360 * )
      NEW met2 TAPER ( 1874270 833340 ) ( * 833510 )
      NEW met2 ( 1874270 832660 ) ( * 833340 )
      NEW met2 ( 1775370 834700 ) ( * 835380 )
      NEW met2 TAPER ( 1775370 834190 ) ( * 834700 )
      NEW met2 TAPER ( 1679230 833340 ) ( * 833510 )
      NEW met2 ( 1392650 921060 ) ( * 921740 )
      NEW met2 ( 1312610 1076100 ) ( * 1077460 )
      NEW met2 TAPER ( 1312610 1075930 ) ( * 1076100 )
      NEW met1 TAPER ( 1775210 834190 ) ( 1775370 * )
      NEW met3 ( 1317670 1077460 ) M3M4_PR
      NEW met3 ( 1372870 923780 ) M3M4_PR
      NEW met3 ( 1336300 923780 ) M3M4_PR
      NEW met3 ( 1607470 923100 ) M3M4_PR
      NEW met3 ( 1579870 923100 ) M3M4_PR
      NEW met3 ( 1336300 922420 ) M3M4_PR
      NEW met3 ( 1317670 922420 ) M3M4_PR
      NEW met3 ( 1372870 921740 ) M3M4_PR
      NEW met3 ( 1579870 921060 ) M3M4_PR
      NEW met3 ( 1552270 921060 ) M3M4_PR
      NEW met3 ( 1457050 921060 ) M3M4_PR
      NEW met3 ( 1612990 919700 ) M3M4_PR
      NEW met3 ( 1607470 919700 ) M3M4_PR
      NEW met3 ( 1648870 915620 ) M3M4_PR
      NEW met3 ( 1612990 915620 ) M3M4_PR
      NEW met3 ( 1552270 912900 ) M3M4_PR
      NEW met3 ( 1457050 912900 ) M3M4_PR
      NEW met3 ( 1662670 911540 ) M3M4_PR
      NEW met3 ( 1648870 911540 ) M3M4_PR
      NEW met3 ( 1695790 836740 ) M3M4_PR
      NEW met3 ( 1681300 836740 ) M3M4_PR
      NEW met3 ( 1662670 836740 ) M3M4_PR
      NEW met3 ( 1759270 836060 ) M3M4_PR
      NEW met3 ( 1695790 836060 ) M3M4_PR
      NEW met3 ( 1777900 835380 ) M3M4_PR
      NEW met3 ( 1759270 835380 ) M3M4_PR
      NEW met3 ( 1681300 833340 ) M3M4_PR
      NEW met3 ( 1870360 832660 ) M3M4_PR
      NEW met3 ( 1801360 831300 ) M3M4_PR
      NEW met3 ( 1777900 831300 ) M3M4_PR
      NEW met3 ( 1870360 828580 ) M3M4_PR
      NEW met3 ( 1801360 828580 ) M3M4_PR
      NEW met2 ( 1312610 1077460 ) M2M3_PR
      NEW met2 ( 1392650 921740 ) M2M3_PR
      NEW met2 ( 1392650 921060 ) M2M3_PR
      NEW met2 ( 1775370 835380 ) M2M3_PR
      NEW met2 ( 1679230 833340 ) M2M3_PR
      NEW met2 ( 1874270 832660 ) M2M3_PR
      NEW met1 TAPER ( 1312610 1075930 ) M1M2_PR
      NEW met1 TAPER ( 1775370 834190 ) M1M2_PR
      NEW met1 TAPER ( 1874270 833510 ) M1M2_PR
      NEW met1 TAPER ( 1679230 833510 ) M1M2_PR
      NEW li1 TAPER ( 1312610 1075930 ) L1M1_PR
      NEW li1 TAPER ( 1775210 834190 ) L1M1_PR
      NEW li1 TAPER ( 1874270 833510 ) L1M1_PR
      NEW li1 TAPER ( 1679230 833510 ) L1M1_PR ;
    - clknet_3_2_0_core_clk ( clkbuf_3_2_0_core_clk Y ) ( clkbuf_4_3_0_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 2021470 833340 ) ( * 836060 )
      NEW met4 ( 1999390 831300 ) ( * 833340 )
      NEW met4 ( 1944190 831300 ) ( * 833340 )
      NEW met3 ( 2021470 836060 ) ( 2233990 * )
      NEW met3 ( 1999390 833340 ) ( 2021470 * )
      NEW met3 ( 1878870 833340 ) ( 1944190 * )
      NEW met3 ( 1944190 831300 ) ( 1999390 * )
      NEW met2 ( 2233990 833680 ) ( * 836060 )
      NEW met2 TAPER ( 2233990 833510 ) ( * 833680 )
      NEW met2 TAPER ( 1878870 833340 ) ( * 833510 )
      NEW met3 ( 2021470 836060 ) M3M4_PR
      NEW met3 ( 2021470 833340 ) M3M4_PR
      NEW met3 ( 1999390 833340 ) M3M4_PR
      NEW met3 ( 1944190 833340 ) M3M4_PR
      NEW met3 ( 1999390 831300 ) M3M4_PR
      NEW met3 ( 1944190 831300 ) M3M4_PR
      NEW met2 ( 2233990 836060 ) M2M3_PR
      NEW met2 TAPER ( 1878870 833340 ) M2M3_PR
      NEW met1 TAPER ( 2233990 833510 ) M1M2_PR
      NEW met1 TAPER ( 1878870 833510 ) M1M2_PR
      NEW li1 TAPER ( 2233990 833510 ) L1M1_PR
      NEW li1 TAPER ( 1878870 833510 ) L1M1_PR ;
    - clknet_4_3_0_core_clk ( clkbuf_4_3_0_core_clk Y ) ( clkbuf_5_2__f_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 2247790 834700 ) ( * 838780 )
      NEW met3 ( 2247790 838780 ) ( 2702270 * )
      NEW met3 ( 2239510 834700 ) ( 2247790 * )
      NEW met2 ( 2702270 833680 ) ( * 838780 )
      NEW met2 TAPER ( 2702270 833510 ) ( * 833680 )
      NEW met2 ( 2239510 833850 ) ( * 834700 )
      NEW met1 ( 2239270 833850 ) ( 2239510 * )
      NEW met1 TAPER ( 2238590 833850 ) ( 2239270 * )
      NEW met1 TAPER ( 2701810 833510 ) ( 2702270 * )
      NEW met3 ( 2247790 838780 ) M3M4_PR
      NEW met3 ( 2247790 834700 ) M3M4_PR
      NEW met2 ( 2702270 838780 ) M2M3_PR
      NEW met2 ( 2239510 834700 ) M2M3_PR
      NEW met1 ( 2239510 833850 ) M1M2_PR
      NEW met1 TAPER ( 2702270 833510 ) M1M2_PR
      NEW li1 TAPER ( 2238590 833850 ) L1M1_PR
      NEW li1 TAPER ( 2701810 833510 ) L1M1_PR ;
    - clknet_5_2__f_core_clk ( clkbuf_5_2__f_core_clk Y ) ( clkbuf_leaf_2_core_clk A ) ( clkbuf_leaf_3_core_clk A ) ( clkbuf_6_8_0_core_clk A ) + USE CLOCK
      + ROUTED met4 ( 2864650 837420 ) ( * 838780 )
      NEW met4 ( 2849470 829940 ) ( * 837420 )
      NEW met4 ( 2835670 823140 ) ( * 829940 )
      NEW met4 ( 2766670 823140 ) ( * 825860 )
      NEW met3 ( 3158590 849660 ) ( 3198610 * )
      NEW met3 ( 2864650 838780 ) ( 2969530 * )
      NEW met3 ( 2849470 837420 ) ( 2864650 * )
      NEW met3 ( 2722205 834700 ) ( 2728950 * )
      NEW met3 TAPER ( 2722050 834700 ) ( 2722205 * )
      NEW met3 ( 2835670 829940 ) ( 2849470 * )
      NEW met3 ( 2728950 825860 ) ( 2766670 * )
      NEW met3 ( 2766670 823140 ) ( 2835670 * )
      NEW met2 ( 3198610 817360 ) ( * 849660 )
      NEW met2 TAPER ( 3198610 817190 ) ( * 817360 )
      NEW met2 ( 3158590 836910 ) ( * 849660 )
      NEW met2 TAPER ( 3147550 836865 ) ( * 836910 )
      NEW met2 ( 3147550 833680 ) ( * 836865 )
      NEW met2 TAPER ( 3147550 833510 ) ( * 833680 )
      NEW met2 ( 3015990 835890 ) ( * 836910 )
      NEW met2 ( 2969990 835910 ) ( * 838780 )
      NEW met2 TAPER ( 2969990 835890 ) ( * 835910 )
      NEW met2 ( 2728950 833510 ) ( * 834700 )
      NEW met2 ( 2728950 825860 ) ( * 833510 )
      NEW met2 ( 2722050 834190 ) ( * 834700 )
      NEW met2 ( 2969530 838780 ) ( 2969990 * )
      NEW met2 TAPER ( 2729240 833510 ) ( 2729410 * )
      NEW met2 ( 2728950 833510 ) ( 2729240 * )
      NEW met1 ( 3147550 836910 ) ( 3158590 * )
      NEW met1 ( 3015990 836910 ) ( 3147550 * )
      NEW met1 ( 2969990 835890 ) ( 3015990 * )
      NEW met1 ( 2708930 834190 ) ( 2722050 * )
      NEW met1 TAPER ( 2708250 834190 ) ( 2708930 * )
      NEW met3 ( 2864650 838780 ) M3M4_PR
      NEW met3 ( 2864650 837420 ) M3M4_PR
      NEW met3 ( 2849470 837420 ) M3M4_PR
      NEW met3 ( 2849470 829940 ) M3M4_PR
      NEW met3 ( 2835670 829940 ) M3M4_PR
      NEW met3 ( 2766670 825860 ) M3M4_PR
      NEW met3 ( 2835670 823140 ) M3M4_PR
      NEW met3 ( 2766670 823140 ) M3M4_PR
      NEW met2 ( 3198610 849660 ) M2M3_PR
      NEW met2 ( 3158590 849660 ) M2M3_PR
      NEW met2 ( 2969530 838780 ) M2M3_PR
      NEW met2 ( 2728950 834700 ) M2M3_PR
      NEW met2 TAPER ( 2722050 834700 ) M2M3_PR
      NEW met2 ( 2728950 825860 ) M2M3_PR
      NEW met1 ( 3158590 836910 ) M1M2_PR
      NEW met1 TAPER ( 3147550 836910 ) M1M2_PR
      NEW met1 ( 3015990 836910 ) M1M2_PR
      NEW met1 ( 3015990 835890 ) M1M2_PR
      NEW met1 TAPER ( 2969990 835890 ) M1M2_PR
      NEW met1 ( 2722050 834190 ) M1M2_PR
      NEW met1 TAPER ( 3147550 833510 ) M1M2_PR
      NEW met1 TAPER ( 2729410 833510 ) M1M2_PR
      NEW met1 TAPER ( 3198610 817190 ) M1M2_PR
      NEW li1 TAPER ( 2708250 834190 ) L1M1_PR
      NEW li1 TAPER ( 3147550 833510 ) L1M1_PR
      NEW li1 TAPER ( 2729410 833510 ) L1M1_PR
      NEW li1 TAPER ( 3198610 817190 ) L1M1_PR ;
    - clknet_leaf_3_core_clk ( clkbuf_leaf_3_core_clk X ) ( clkbuf_leaf_8_core_clk A ) ( gate_clock8110 A ) ( clkbuf_7_15_0_core_clk A ) + USE CLOCK
      + ROUTED met2 ( 3485190 833680 ) ( * 835890 )
      NEW met2 TAPER ( 3485190 833510 ) ( * 833680 )
      NEW met2 ( 3159050 834190 ) ( * 835890 )
      NEW met2 ( 3146170 834190 ) ( * 835890 )
      NEW met2 ( 3086830 833510 ) ( * 835890 )
      NEW met2 ( 3039450 833680 ) ( * 835890 )
      NEW met2 TAPER ( 3039450 833510 ) ( * 833680 )
      NEW met1 ( 3159050 835890 ) ( 3485190 * )
      NEW met1 ( 3086830 835890 ) ( 3146170 * )
      NEW met1 ( 3039450 835890 ) ( 3086830 * )
      NEW met1 ( 3151230 834190 ) ( 3159050 * )
      NEW met1 TAPER ( 3150860 834190 ) ( 3151230 * )
      NEW met1 TAPER ( 3147660 834190 ) ( 3150860 * )
      NEW met1 ( 3146170 834190 ) ( 3147660 * )
      NEW met1 TAPER ( 3086830 833510 ) ( 3087290 * )
      NEW met1 ( 3485190 835890 ) M1M2_PR
      NEW met1 ( 3159050 835890 ) M1M2_PR
      NEW met1 ( 3146170 835890 ) M1M2_PR
      NEW met1 ( 3086830 835890 ) M1M2_PR
      NEW met1 ( 3039450 835890 ) M1M2_PR
      NEW met1 ( 3159050 834190 ) M1M2_PR
      NEW met1 ( 3146170 834190 ) M1M2_PR
      NEW met1 TAPER ( 3485190 833510 ) M1M2_PR
      NEW met1 ( 3086830 833510 ) M1M2_PR
      NEW met1 TAPER ( 3039450 833510 ) M1M2_PR
      NEW li1 TAPER ( 3150860 834190 ) L1M1_PR
      NEW li1 TAPER ( 3485190 833510 ) L1M1_PR
      NEW li1 TAPER ( 3087290 833510 ) L1M1_PR
      NEW li1 TAPER ( 3039450 833510 ) L1M1_PR ;
END NETS
END DESIGN
