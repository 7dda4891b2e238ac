VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 70000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 416 BY 1 STEP 480 0 ;
COMPONENTS 128 ;
    - cell_0 sg13g2_inv_1 + PLACED ( 10000 10000 ) N ;
    - cell_1 sg13g2_inv_1 + PLACED ( 14800 10000 ) N ;
    - cell_2 sg13g2_inv_1 + PLACED ( 19600 10000 ) N ;
    - cell_3 sg13g2_inv_1 + PLACED ( 24400 10000 ) N ;
    - cell_4 sg13g2_inv_1 + PLACED ( 29200 10000 ) N ;
    - cell_5 sg13g2_inv_1 + PLACED ( 34000 10000 ) N ;
    - cell_6 sg13g2_inv_1 + PLACED ( 38800 10000 ) N ;
    - cell_7 sg13g2_inv_1 + PLACED ( 43600 10000 ) N ;
    - fill_0 sg13g2_fill_8 + PLACED ( 60000 10000 ) N ;
    - pack_0 sg13g2_buf_16 + PLACED ( 70000 10000 ) N ;
    - pack_1 sg13g2_buf_16 + PLACED ( 82000 10000 ) N ;
    - pack_2 sg13g2_buf_16 + PLACED ( 94000 10000 ) N ;
    - pack_3 sg13g2_buf_16 + PLACED ( 106000 10000 ) N ;
    - pack_4 sg13g2_buf_16 + PLACED ( 118000 10000 ) N ;
    - pack_5 sg13g2_buf_16 + PLACED ( 130000 10000 ) N ;
    - pack_6 sg13g2_buf_16 + PLACED ( 142000 10000 ) N ;
    - pack_7 sg13g2_buf_16 + PLACED ( 154000 10000 ) N ;
    - pack_8 sg13g2_buf_16 + PLACED ( 166000 10000 ) N ;
    - pack_9 sg13g2_buf_16 + PLACED ( 178000 10000 ) N ;
    - pack_10 sg13g2_buf_16 + PLACED ( 190000 10000 ) N ;
    - pack_11 sg13g2_buf_16 + PLACED ( 10000 13780 ) FS ;
    - pack_12 sg13g2_buf_16 + PLACED ( 22000 13780 ) FS ;
    - pack_13 sg13g2_buf_16 + PLACED ( 34000 13780 ) FS ;
    - pack_14 sg13g2_buf_16 + PLACED ( 46000 13780 ) FS ;
    - pack_15 sg13g2_buf_16 + PLACED ( 58000 13780 ) FS ;
    - pack_16 sg13g2_buf_16 + PLACED ( 70000 13780 ) FS ;
    - pack_17 sg13g2_buf_16 + PLACED ( 82000 13780 ) FS ;
    - pack_18 sg13g2_buf_16 + PLACED ( 94000 13780 ) FS ;
    - pack_19 sg13g2_buf_16 + PLACED ( 106000 13780 ) FS ;
    - pack_20 sg13g2_buf_16 + PLACED ( 118000 13780 ) FS ;
    - pack_21 sg13g2_buf_16 + PLACED ( 130000 13780 ) FS ;
    - pack_22 sg13g2_buf_16 + PLACED ( 142000 13780 ) FS ;
    - pack_23 sg13g2_buf_16 + PLACED ( 10000 17560 ) N ;
    - pack_24 sg13g2_buf_16 + PLACED ( 22000 17560 ) N ;
    - pack_25 sg13g2_buf_16 + PLACED ( 34000 17560 ) N ;
    - pack_26 sg13g2_buf_16 + PLACED ( 46000 17560 ) N ;
    - pack_27 sg13g2_buf_16 + PLACED ( 58000 17560 ) N ;
    - pack_28 sg13g2_buf_16 + PLACED ( 70000 17560 ) N ;
    - pack_29 sg13g2_buf_16 + PLACED ( 82000 17560 ) N ;
    - pack_30 sg13g2_buf_16 + PLACED ( 94000 17560 ) N ;
    - pack_31 sg13g2_buf_16 + PLACED ( 106000 17560 ) N ;
    - pack_32 sg13g2_buf_16 + PLACED ( 118000 17560 ) N ;
    - pack_33 sg13g2_buf_16 + PLACED ( 130000 17560 ) N ;
    - pack_34 sg13g2_buf_16 + PLACED ( 142000 17560 ) N ;
    - pack_35 sg13g2_buf_16 + PLACED ( 10000 21340 ) FS ;
    - pack_36 sg13g2_buf_16 + PLACED ( 22000 21340 ) FS ;
    - pack_37 sg13g2_buf_16 + PLACED ( 34000 21340 ) FS ;
    - pack_38 sg13g2_buf_16 + PLACED ( 46000 21340 ) FS ;
    - pack_39 sg13g2_buf_16 + PLACED ( 58000 21340 ) FS ;
    - pack_40 sg13g2_buf_16 + PLACED ( 70000 21340 ) FS ;
    - pack_41 sg13g2_buf_16 + PLACED ( 82000 21340 ) FS ;
    - pack_42 sg13g2_buf_16 + PLACED ( 94000 21340 ) FS ;
    - pack_43 sg13g2_buf_16 + PLACED ( 106000 21340 ) FS ;
    - pack_44 sg13g2_buf_16 + PLACED ( 118000 21340 ) FS ;
    - pack_45 sg13g2_buf_16 + PLACED ( 130000 21340 ) FS ;
    - pack_46 sg13g2_buf_16 + PLACED ( 142000 21340 ) FS ;
    - pack_47 sg13g2_buf_16 + PLACED ( 10000 25120 ) N ;
    - pack_48 sg13g2_buf_16 + PLACED ( 22000 25120 ) N ;
    - pack_49 sg13g2_buf_16 + PLACED ( 34000 25120 ) N ;
    - pack_50 sg13g2_buf_16 + PLACED ( 46000 25120 ) N ;
    - pack_51 sg13g2_buf_16 + PLACED ( 58000 25120 ) N ;
    - pack_52 sg13g2_buf_16 + PLACED ( 70000 25120 ) N ;
    - pack_53 sg13g2_buf_16 + PLACED ( 82000 25120 ) N ;
    - pack_54 sg13g2_buf_16 + PLACED ( 94000 25120 ) N ;
    - pack_55 sg13g2_buf_16 + PLACED ( 106000 25120 ) N ;
    - pack_56 sg13g2_buf_16 + PLACED ( 118000 25120 ) N ;
    - pack_57 sg13g2_buf_16 + PLACED ( 130000 25120 ) N ;
    - pack_58 sg13g2_buf_16 + PLACED ( 142000 25120 ) N ;
    - pack_59 sg13g2_buf_16 + PLACED ( 10000 28900 ) FS ;
    - pack_60 sg13g2_buf_16 + PLACED ( 22000 28900 ) FS ;
    - pack_61 sg13g2_buf_16 + PLACED ( 34000 28900 ) FS ;
    - pack_62 sg13g2_buf_16 + PLACED ( 46000 28900 ) FS ;
    - pack_63 sg13g2_buf_16 + PLACED ( 58000 28900 ) FS ;
    - pack_64 sg13g2_buf_16 + PLACED ( 70000 28900 ) FS ;
    - pack_65 sg13g2_buf_16 + PLACED ( 82000 28900 ) FS ;
    - pack_66 sg13g2_buf_16 + PLACED ( 94000 28900 ) FS ;
    - pack_67 sg13g2_buf_16 + PLACED ( 106000 28900 ) FS ;
    - pack_68 sg13g2_buf_16 + PLACED ( 118000 28900 ) FS ;
    - pack_69 sg13g2_buf_16 + PLACED ( 130000 28900 ) FS ;
    - pack_70 sg13g2_buf_16 + PLACED ( 142000 28900 ) FS ;
    - pack_71 sg13g2_buf_16 + PLACED ( 10000 32680 ) N ;
    - pack_72 sg13g2_buf_16 + PLACED ( 22000 32680 ) N ;
    - pack_73 sg13g2_buf_16 + PLACED ( 34000 32680 ) N ;
    - pack_74 sg13g2_buf_16 + PLACED ( 46000 32680 ) N ;
    - pack_75 sg13g2_buf_16 + PLACED ( 58000 32680 ) N ;
    - pack_76 sg13g2_buf_16 + PLACED ( 70000 32680 ) N ;
    - pack_77 sg13g2_buf_16 + PLACED ( 82000 32680 ) N ;
    - pack_78 sg13g2_buf_16 + PLACED ( 94000 32680 ) N ;
    - pack_79 sg13g2_buf_16 + PLACED ( 106000 32680 ) N ;
    - pack_80 sg13g2_buf_16 + PLACED ( 118000 32680 ) N ;
    - pack_81 sg13g2_buf_16 + PLACED ( 130000 32680 ) N ;
    - pack_82 sg13g2_buf_16 + PLACED ( 142000 32680 ) N ;
    - pack_83 sg13g2_buf_16 + PLACED ( 10000 36460 ) FS ;
    - pack_84 sg13g2_buf_16 + PLACED ( 22000 36460 ) FS ;
    - pack_85 sg13g2_buf_16 + PLACED ( 34000 36460 ) FS ;
    - pack_86 sg13g2_buf_16 + PLACED ( 46000 36460 ) FS ;
    - pack_87 sg13g2_buf_16 + PLACED ( 58000 36460 ) FS ;
    - pack_88 sg13g2_buf_16 + PLACED ( 70000 36460 ) FS ;
    - pack_89 sg13g2_buf_16 + PLACED ( 82000 36460 ) FS ;
    - pack_90 sg13g2_buf_16 + PLACED ( 94000 36460 ) FS ;
    - pack_91 sg13g2_buf_16 + PLACED ( 106000 36460 ) FS ;
    - pack_92 sg13g2_buf_16 + PLACED ( 118000 36460 ) FS ;
    - pack_93 sg13g2_buf_16 + PLACED ( 130000 36460 ) FS ;
    - pack_94 sg13g2_buf_16 + PLACED ( 142000 36460 ) FS ;
    - pack_95 sg13g2_buf_16 + PLACED ( 10000 40240 ) N ;
    - pack_96 sg13g2_buf_16 + PLACED ( 22000 40240 ) N ;
    - pack_97 sg13g2_buf_16 + PLACED ( 34000 40240 ) N ;
    - pack_98 sg13g2_buf_16 + PLACED ( 46000 40240 ) N ;
    - pack_99 sg13g2_buf_16 + PLACED ( 58000 40240 ) N ;
    - pack_100 sg13g2_buf_16 + PLACED ( 70000 40240 ) N ;
    - pack_101 sg13g2_buf_16 + PLACED ( 82000 40240 ) N ;
    - pack_102 sg13g2_buf_16 + PLACED ( 94000 40240 ) N ;
    - pack_103 sg13g2_buf_16 + PLACED ( 106000 40240 ) N ;
    - pack_104 sg13g2_buf_16 + PLACED ( 118000 40240 ) N ;
    - pack_105 sg13g2_buf_16 + PLACED ( 130000 40240 ) N ;
    - pack_106 sg13g2_buf_16 + PLACED ( 142000 40240 ) N ;
    - pack_107 sg13g2_buf_16 + PLACED ( 10000 44020 ) FS ;
    - pack_108 sg13g2_buf_16 + PLACED ( 22000 44020 ) FS ;
    - pack_109 sg13g2_buf_16 + PLACED ( 34000 44020 ) FS ;
    - pack_110 sg13g2_buf_16 + PLACED ( 46000 44020 ) FS ;
    - pack_111 sg13g2_buf_16 + PLACED ( 58000 44020 ) FS ;
    - pack_112 sg13g2_buf_16 + PLACED ( 70000 44020 ) FS ;
    - pack_113 sg13g2_buf_16 + PLACED ( 82000 44020 ) FS ;
    - pack_114 sg13g2_buf_16 + PLACED ( 94000 44020 ) FS ;
    - pack_115 sg13g2_buf_16 + PLACED ( 106000 44020 ) FS ;
    - pack_116 sg13g2_buf_16 + PLACED ( 118000 44020 ) FS ;
    - pack_117 sg13g2_buf_16 + PLACED ( 130000 44020 ) FS ;
    - pack_118 sg13g2_buf_16 + PLACED ( 142000 44020 ) FS ;
END COMPONENTS
END DESIGN
