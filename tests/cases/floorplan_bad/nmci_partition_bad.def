# Floorplan check case: a macro turned outward, pins on the wrong edge and on M7,
# low utilization and no scan chains. check_floorplan must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmci_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45360 29160 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 800 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 800 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 800 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 800 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 800 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 800 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 800 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 800 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 800 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 800 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 800 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 800 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 800 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 800 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 800 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 800 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 800 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 800 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 800 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 800 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 800 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 800 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 800 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 800 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 800 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 800 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 800 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 800 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 800 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 800 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 800 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 800 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 800 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 800 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 800 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 800 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 800 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 800 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 800 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 800 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 800 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 800 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 800 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 800 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 800 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 1080 13230 FS DO 800 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 1080 13500 N DO 800 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 1080 13770 FS DO 800 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 1080 14040 N DO 800 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 1080 14310 FS DO 800 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 1080 14580 N DO 800 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 1080 14850 FS DO 800 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 1080 15120 N DO 800 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 1080 15390 FS DO 800 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 1080 15660 N DO 800 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 1080 15930 FS DO 800 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 1080 16200 N DO 800 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 1080 16470 FS DO 800 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 1080 16740 N DO 800 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 1080 17010 FS DO 800 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 1080 17280 N DO 800 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 1080 17550 FS DO 800 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 1080 17820 N DO 800 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 1080 18090 FS DO 800 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 1080 18360 N DO 800 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 1080 18630 FS DO 800 BY 1 STEP 54 0 ;
ROW row_66 asap7sc7p5t 1080 18900 N DO 800 BY 1 STEP 54 0 ;
ROW row_67 asap7sc7p5t 1080 19170 FS DO 800 BY 1 STEP 54 0 ;
ROW row_68 asap7sc7p5t 1080 19440 N DO 800 BY 1 STEP 54 0 ;
ROW row_69 asap7sc7p5t 1080 19710 FS DO 800 BY 1 STEP 54 0 ;
ROW row_70 asap7sc7p5t 1080 19980 N DO 800 BY 1 STEP 54 0 ;
ROW row_71 asap7sc7p5t 1080 20250 FS DO 800 BY 1 STEP 54 0 ;
ROW row_72 asap7sc7p5t 1080 20520 N DO 800 BY 1 STEP 54 0 ;
ROW row_73 asap7sc7p5t 1080 20790 FS DO 800 BY 1 STEP 54 0 ;
ROW row_74 asap7sc7p5t 1080 21060 N DO 800 BY 1 STEP 54 0 ;
ROW row_75 asap7sc7p5t 1080 21330 FS DO 800 BY 1 STEP 54 0 ;
ROW row_76 asap7sc7p5t 1080 21600 N DO 800 BY 1 STEP 54 0 ;
ROW row_77 asap7sc7p5t 1080 21870 FS DO 800 BY 1 STEP 54 0 ;
ROW row_78 asap7sc7p5t 1080 22140 N DO 800 BY 1 STEP 54 0 ;
ROW row_79 asap7sc7p5t 1080 22410 FS DO 800 BY 1 STEP 54 0 ;
ROW row_80 asap7sc7p5t 1080 22680 N DO 800 BY 1 STEP 54 0 ;
ROW row_81 asap7sc7p5t 1080 22950 FS DO 800 BY 1 STEP 54 0 ;
ROW row_82 asap7sc7p5t 1080 23220 N DO 800 BY 1 STEP 54 0 ;
ROW row_83 asap7sc7p5t 1080 23490 FS DO 800 BY 1 STEP 54 0 ;
ROW row_84 asap7sc7p5t 1080 23760 N DO 800 BY 1 STEP 54 0 ;
ROW row_85 asap7sc7p5t 1080 24030 FS DO 800 BY 1 STEP 54 0 ;
ROW row_86 asap7sc7p5t 1080 24300 N DO 800 BY 1 STEP 54 0 ;
ROW row_87 asap7sc7p5t 1080 24570 FS DO 800 BY 1 STEP 54 0 ;
ROW row_88 asap7sc7p5t 1080 24840 N DO 800 BY 1 STEP 54 0 ;
ROW row_89 asap7sc7p5t 1080 25110 FS DO 800 BY 1 STEP 54 0 ;
ROW row_90 asap7sc7p5t 1080 25380 N DO 800 BY 1 STEP 54 0 ;
ROW row_91 asap7sc7p5t 1080 25650 FS DO 800 BY 1 STEP 54 0 ;
ROW row_92 asap7sc7p5t 1080 25920 N DO 800 BY 1 STEP 54 0 ;
ROW row_93 asap7sc7p5t 1080 26190 FS DO 800 BY 1 STEP 54 0 ;
ROW row_94 asap7sc7p5t 1080 26460 N DO 800 BY 1 STEP 54 0 ;
ROW row_95 asap7sc7p5t 1080 26730 FS DO 800 BY 1 STEP 54 0 ;
ROW row_96 asap7sc7p5t 1080 27000 N DO 800 BY 1 STEP 54 0 ;
ROW row_97 asap7sc7p5t 1080 27270 FS DO 800 BY 1 STEP 54 0 ;
ROW row_98 asap7sc7p5t 1080 27540 N DO 800 BY 1 STEP 54 0 ;
ROW row_99 asap7sc7p5t 1080 27810 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_queue fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 30024 10800 ) N ;
END COMPONENTS
PINS 4 ;
- ck + NET ck + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 22680 29160 ) N ;
- tsv_cmd[0] + NET tsv_cmd[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 10008 0 ) N ;
- host_cmd[0] + NET host_cmd[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 12024 0 ) N ;
- host_cmd[1] + NET host_cmd[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 100 ) + FIXED ( 14016 0 ) N ;
END PINS
NETS 4 ;
- ck ( PIN ck ) ;
- tsv_cmd[0] ( PIN tsv_cmd[0] ) ;
- host_cmd[0] ( PIN host_cmd[0] ) ( u_buffer A ) ;
- host_cmd[1] ( PIN host_cmd[1] ) ;
END NETS
END DESIGN
