# Spare cells clumped in one quarter, one input left untied and no mux
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_clumped ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384000 378000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 120960 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 124740 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 128520 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 132300 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 136080 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 139860 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 143640 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 147420 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 0 151200 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 0 154980 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 0 158760 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 0 162540 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 0 166320 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 0 170100 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 0 173880 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 0 177660 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 0 181440 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 0 185220 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 0 189000 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 0 192780 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 0 196560 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 0 200340 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 0 204120 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 0 207900 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 0 211680 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 0 215460 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 0 219240 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 0 223020 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 0 226800 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 0 230580 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 0 234360 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 0 238140 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 0 241920 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 0 245700 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 0 249480 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 0 253260 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 0 257040 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 0 260820 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 0 264600 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 0 268380 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 0 272160 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 0 275940 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 0 279720 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 0 283500 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 0 287280 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 0 291060 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 0 294840 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 0 298620 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 0 302400 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 0 306180 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 0 309960 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 0 313740 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 0 317520 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 0 321300 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 0 325080 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 0 328860 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 0 332640 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 0 336420 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 0 340200 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 0 343980 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 0 347760 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 0 351540 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 0 355320 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 0 359100 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 0 362880 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 0 366660 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 0 370440 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 0 374220 FS DO 800 BY 1 STEP 480 0 ;
COMPONENTS 39 ;
- spare_tie_0 sg13g2_tielo + PLACED ( 10000 0 ) N ;
- spare_dfrbp_0 sg13g2_dfrbp_1 + PLACED ( 30000 0 ) N ;
- spare_nand2_0 sg13g2_nand2_1 + PLACED ( 45000 0 ) N ;
- spare_nor2_0 sg13g2_nor2_1 + PLACED ( 60000 0 ) N ;
- spare_inv_0 sg13g2_inv_2 + PLACED ( 75000 0 ) N ;
- spare_buf_0 sg13g2_buf_2 + PLACED ( 90000 0 ) N ;
- spare_a21oi_0 sg13g2_a21oi_1 + PLACED ( 105000 0 ) N ;
- spare_o21ai_0 sg13g2_o21ai_1 + PLACED ( 120000 0 ) N ;
- spare_xor2_0 sg13g2_xor2_1 + PLACED ( 135000 0 ) N ;
- spare_tie_1 sg13g2_tielo + PLACED ( 10000 3780 ) N ;
- spare_dfrbp_1 sg13g2_dfrbp_1 + PLACED ( 30000 3780 ) N ;
- spare_nand2_1 sg13g2_nand2_1 + PLACED ( 45000 3780 ) N ;
- spare_nor2_1 sg13g2_nor2_1 + PLACED ( 60000 3780 ) N ;
- spare_inv_1 sg13g2_inv_2 + PLACED ( 75000 3780 ) N ;
- spare_buf_1 sg13g2_buf_2 + PLACED ( 90000 3780 ) N ;
- spare_a21oi_1 sg13g2_a21oi_1 + PLACED ( 105000 3780 ) N ;
- spare_o21ai_1 sg13g2_o21ai_1 + PLACED ( 120000 3780 ) N ;
- spare_xor2_1 sg13g2_xor2_1 + PLACED ( 135000 3780 ) N ;
- spare_tie_2 sg13g2_tielo + PLACED ( 10000 7560 ) N ;
- spare_dfrbp_2 sg13g2_dfrbp_1 + PLACED ( 30000 7560 ) N ;
- spare_nand2_2 sg13g2_nand2_1 + PLACED ( 45000 7560 ) N ;
- spare_nor2_2 sg13g2_nor2_1 + PLACED ( 60000 7560 ) N ;
- spare_inv_2 sg13g2_inv_2 + PLACED ( 75000 7560 ) N ;
- spare_buf_2 sg13g2_buf_2 + PLACED ( 90000 7560 ) N ;
- spare_a21oi_2 sg13g2_a21oi_1 + PLACED ( 105000 7560 ) N ;
- spare_o21ai_2 sg13g2_o21ai_1 + PLACED ( 120000 7560 ) N ;
- spare_xor2_2 sg13g2_xor2_1 + PLACED ( 135000 7560 ) N ;
- spare_tie_3 sg13g2_tielo + PLACED ( 10000 11340 ) N ;
- spare_dfrbp_3 sg13g2_dfrbp_1 + PLACED ( 30000 11340 ) N ;
- spare_nand2_3 sg13g2_nand2_1 + PLACED ( 45000 11340 ) N ;
- spare_nor2_3 sg13g2_nor2_1 + PLACED ( 60000 11340 ) N ;
- spare_inv_3 sg13g2_inv_2 + PLACED ( 75000 11340 ) N ;
- spare_buf_3 sg13g2_buf_2 + PLACED ( 90000 11340 ) N ;
- spare_a21oi_3 sg13g2_a21oi_1 + PLACED ( 105000 11340 ) N ;
- spare_o21ai_3 sg13g2_o21ai_1 + PLACED ( 120000 11340 ) N ;
- spare_xor2_3 sg13g2_xor2_1 + PLACED ( 135000 11340 ) N ;
- logic_0 sg13g2_nand2_1 + PLACED ( 300000 300000 ) N ;
- logic_1 sg13g2_nand2_1 + PLACED ( 50000 300000 ) N ;
- logic_2 sg13g2_nand2_1 + PLACED ( 300000 50000 ) N ;
END COMPONENTS
NETS 5 ;
- spare_tie_0 ( spare_tie_0 L_LO ) ( spare_dfrbp_0 D ) ( spare_dfrbp_0 CLK ) ( spare_dfrbp_0 RESET_B ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( spare_nor2_0 A ) ( spare_nor2_0 B ) ( spare_buf_0 A ) ( spare_a21oi_0 A1 ) ( spare_a21oi_0 A2 ) ( spare_a21oi_0 B1 ) ( spare_o21ai_0 A1 ) ( spare_o21ai_0 A2 ) ( spare_o21ai_0 B1 ) ( spare_xor2_0 A ) ( spare_xor2_0 B ) ;
- stray ( spare_inv_0 A ) ;
- spare_tie_1 ( spare_tie_1 L_LO ) ( spare_dfrbp_1 D ) ( spare_dfrbp_1 CLK ) ( spare_dfrbp_1 RESET_B ) ( spare_nand2_1 A ) ( spare_nand2_1 B ) ( spare_nor2_1 A ) ( spare_nor2_1 B ) ( spare_inv_1 A ) ( spare_buf_1 A ) ( spare_a21oi_1 A1 ) ( spare_a21oi_1 A2 ) ( spare_a21oi_1 B1 ) ( spare_o21ai_1 A1 ) ( spare_o21ai_1 A2 ) ( spare_o21ai_1 B1 ) ( spare_xor2_1 A ) ( spare_xor2_1 B ) ;
- spare_tie_2 ( spare_tie_2 L_LO ) ( spare_dfrbp_2 D ) ( spare_dfrbp_2 CLK ) ( spare_dfrbp_2 RESET_B ) ( spare_nand2_2 A ) ( spare_nand2_2 B ) ( spare_nor2_2 A ) ( spare_nor2_2 B ) ( spare_inv_2 A ) ( spare_buf_2 A ) ( spare_a21oi_2 A1 ) ( spare_a21oi_2 A2 ) ( spare_a21oi_2 B1 ) ( spare_o21ai_2 A1 ) ( spare_o21ai_2 A2 ) ( spare_o21ai_2 B1 ) ( spare_xor2_2 A ) ( spare_xor2_2 B ) ;
- spare_tie_3 ( spare_tie_3 L_LO ) ( spare_dfrbp_3 D ) ( spare_dfrbp_3 CLK ) ( spare_dfrbp_3 RESET_B ) ( spare_nand2_3 A ) ( spare_nand2_3 B ) ( spare_nor2_3 A ) ( spare_nor2_3 B ) ( spare_inv_3 A ) ( spare_buf_3 A ) ( spare_a21oi_3 A1 ) ( spare_a21oi_3 A2 ) ( spare_a21oi_3 B1 ) ( spare_o21ai_3 A1 ) ( spare_o21ai_3 A2 ) ( spare_o21ai_3 B1 ) ( spare_xor2_3 A ) ( spare_xor2_3 B ) ;
END NETS
END DESIGN
