# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104274 52110 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 1891 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 1891 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 1891 BY 1 STEP 54 0 ;
PINS 43 ;
    - wr0_data[0] + NET wr0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 2000 0 ) N ;
    - wr0_data[1] + NET wr0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 2400 0 ) N ;
    - wr0_en + NET wr0_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 2800 0 ) N ;
    - wck0 + NET wck0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 3200 0 ) N ;
    - wr0_data[2] + NET wr0_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 3600 0 ) N ;
    - wr0_data[3] + NET wr0_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 4000 0 ) N ;
    - wr1_data[0] + NET wr1_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 22000 0 ) N ;
    - wr1_data[1] + NET wr1_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 22400 0 ) N ;
    - wr1_en + NET wr1_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 22800 0 ) N ;
    - wck1 + NET wck1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 23200 0 ) N ;
    - wr1_data[2] + NET wr1_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 23600 0 ) N ;
    - wr1_data[3] + NET wr1_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 24000 0 ) N ;
    - ca_cmd[0] + NET ca_cmd[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 42000 0 ) N ;
    - ca_cmd[1] + NET ca_cmd[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 42400 0 ) N ;
    - rd0_data[0] + NET rd0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 62000 0 ) N ;
    - rd0_data[1] + NET rd0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 62400 0 ) N ;
    - rd0_valid + NET rd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 62800 0 ) N ;
    - rqk0 + NET rqk0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 63200 0 ) N ;
    - rd0_data[2] + NET rd0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 63600 0 ) N ;
    - rd0_data[3] + NET rd0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 64000 0 ) N ;
    - rd1_data[0] + NET rd1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 82000 0 ) N ;
    - rd1_data[1] + NET rd1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 82400 0 ) N ;
    - rd1_valid + NET rd1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 82800 0 ) N ;
    - rqk1 + NET rqk1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 83200 0 ) N ;
    - rd1_data[2] + NET rd1_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 83600 0 ) N ;
    - rd1_data[3] + NET rd1_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 84000 0 ) N ;
    - req_wr_valid + NET req_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 2000 52110 ) N ;
    - req_wr_data[0] + NET req_wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 8000 52110 ) N ;
    - req_rd_valid + NET req_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 14000 52110 ) N ;
    - cfg_sel + NET cfg_sel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 20000 52110 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 26000 52110 ) N ;
    - credit_win + NET credit_win + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 32000 52110 ) N ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 38000 52110 ) N ;
    - stat_lane_error + NET stat_lane_error + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 44000 52110 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 50000 52110 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 56000 52110 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 62000 52110 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 68000 52110 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 74000 52110 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 80000 52110 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( 86000 52110 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( 0 -144 ) ( 104274 144 ) + FIXED ( 0 26000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( 0 -144 ) ( 104274 144 ) + FIXED ( 0 26000 ) N ;
END PINS
REGIONS 4 ;
    - u_wr_lane0 ( 1500 1080 ) ( 4500 2160 ) ;
    - u_wr_lane1 ( 21500 1080 ) ( 24500 2160 ) ;
    - u_rd_lane0 ( 61500 1080 ) ( 64500 2160 ) ;
    - u_rd_lane1 ( 81500 1080 ) ( 84500 2160 ) ;
END REGIONS
COMPONENTS 213 ;
    - u_wr_lane0.data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - u_wr_lane0.data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1500 1350 ) N ;
    - u_wr_lane1.data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 21500 1080 ) N ;
    - u_wr_lane1.data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 21500 1350 ) N ;
    - u_rd_lane0.data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 61500 1080 ) N ;
    - u_rd_lane0.data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 61500 1350 ) N ;
    - u_rd_lane1.data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 81500 1080 ) N ;
    - u_rd_lane1.data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 81500 1350 ) N ;
    - word\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - word\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - word\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - word\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 2700 ) N ;
    - word\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - word\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 2700 ) N ;
    - word\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - word\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 2700 ) N ;
    - word\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
    - word\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 2700 ) N ;
    - word\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 2700 ) N ;
    - word\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 2700 ) N ;
    - word\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 2700 ) N ;
    - word\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - word\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2970 ) N ;
    - word\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2970 ) N ;
    - word\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 2970 ) N ;
    - word\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 2970 ) N ;
    - word\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 2970 ) N ;
    - word\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 2970 ) N ;
    - word\[28\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 2970 ) N ;
    - word\[29\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 2970 ) N ;
    - word\[30\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 2970 ) N ;
    - word\[31\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 2970 ) N ;
    - word\[32\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 2970 ) N ;
    - word\[33\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 2970 ) N ;
    - word\[34\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - word\[35\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3240 ) N ;
    - word\[36\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - word\[37\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 3240 ) N ;
    - word\[38\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - word\[39\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 3240 ) N ;
    - word\[40\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 3240 ) N ;
    - word\[41\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 3240 ) N ;
    - word\[42\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 3240 ) N ;
    - word\[43\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 3240 ) N ;
    - word\[44\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 3240 ) N ;
    - word\[45\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 3240 ) N ;
    - word\[46\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 3240 ) N ;
    - word\[47\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - word\[48\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3510 ) N ;
    - word\[49\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3510 ) N ;
    - word\[50\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 3510 ) N ;
    - word\[51\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 3510 ) N ;
    - word\[52\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 3510 ) N ;
    - word\[53\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 3510 ) N ;
    - word\[54\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 3510 ) N ;
    - word\[55\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 3510 ) N ;
    - word\[56\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 3510 ) N ;
    - word\[57\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 3510 ) N ;
    - word\[58\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 3510 ) N ;
    - word\[59\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 3510 ) N ;
    - word\[60\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - word\[61\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3780 ) N ;
    - word\[62\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3780 ) N ;
    - word\[63\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 3780 ) N ;
    - word\[64\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 3780 ) N ;
    - word\[65\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 3780 ) N ;
    - word\[66\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 3780 ) N ;
    - word\[67\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 3780 ) N ;
    - word\[68\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 3780 ) N ;
    - word\[69\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 3780 ) N ;
    - word\[70\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 3780 ) N ;
    - word\[71\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 3780 ) N ;
    - word\[72\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 3780 ) N ;
    - word\[73\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - word\[74\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4050 ) N ;
    - word\[75\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4050 ) N ;
    - word\[76\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 4050 ) N ;
    - word\[77\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 4050 ) N ;
    - word\[78\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 4050 ) N ;
    - word\[79\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 4050 ) N ;
    - word\[80\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 4050 ) N ;
    - word\[81\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4050 ) N ;
    - word\[82\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 4050 ) N ;
    - word\[83\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 4050 ) N ;
    - word\[84\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 4050 ) N ;
    - word\[85\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 4050 ) N ;
    - word\[86\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - word\[87\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4320 ) N ;
    - word\[88\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4320 ) N ;
    - word\[89\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 4320 ) N ;
    - word\[90\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 4320 ) N ;
    - word\[91\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 4320 ) N ;
    - word\[92\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 4320 ) N ;
    - word\[93\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 4320 ) N ;
    - word\[94\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4320 ) N ;
    - word\[95\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 4320 ) N ;
    - word\[96\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 4320 ) N ;
    - word\[97\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 4320 ) N ;
    - word\[98\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 4320 ) N ;
    - word\[99\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - word\[100\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4590 ) N ;
    - word\[101\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4590 ) N ;
    - word\[102\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 4590 ) N ;
    - word\[103\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 4590 ) N ;
    - word\[104\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 4590 ) N ;
    - word\[105\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 4590 ) N ;
    - word\[106\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 4590 ) N ;
    - word\[107\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4590 ) N ;
    - word\[108\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 4590 ) N ;
    - word\[109\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 4590 ) N ;
    - word\[110\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 4590 ) N ;
    - word\[111\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 4590 ) N ;
    - word\[112\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - word\[113\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4860 ) N ;
    - word\[114\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4860 ) N ;
    - word\[115\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 4860 ) N ;
    - word\[116\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 4860 ) N ;
    - word\[117\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 4860 ) N ;
    - word\[118\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 4860 ) N ;
    - word\[119\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 4860 ) N ;
    - word\[120\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4860 ) N ;
    - word\[121\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 4860 ) N ;
    - word\[122\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 4860 ) N ;
    - word\[123\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 4860 ) N ;
    - word\[124\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 4860 ) N ;
    - word\[125\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5130 ) N ;
    - word\[126\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5130 ) N ;
    - word\[127\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5130 ) N ;
    - word\[128\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 5130 ) N ;
    - word\[129\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 5130 ) N ;
    - word\[130\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 5130 ) N ;
    - word\[131\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 5130 ) N ;
    - word\[132\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 5130 ) N ;
    - word\[133\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5130 ) N ;
    - word\[134\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 5130 ) N ;
    - word\[135\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 5130 ) N ;
    - word\[136\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 5130 ) N ;
    - word\[137\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 5130 ) N ;
    - word\[138\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - word\[139\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5400 ) N ;
    - word\[140\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5400 ) N ;
    - word\[141\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 5400 ) N ;
    - word\[142\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 5400 ) N ;
    - word\[143\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 5400 ) N ;
    - word\[144\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 5400 ) N ;
    - word\[145\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 5400 ) N ;
    - word\[146\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5400 ) N ;
    - word\[147\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 5400 ) N ;
    - word\[148\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 5400 ) N ;
    - word\[149\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 5400 ) N ;
    - word\[150\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 5400 ) N ;
    - word\[151\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5670 ) N ;
    - word\[152\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5670 ) N ;
    - word\[153\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5670 ) N ;
    - word\[154\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 5670 ) N ;
    - word\[155\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 5670 ) N ;
    - word\[156\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 5670 ) N ;
    - word\[157\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 5670 ) N ;
    - word\[158\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 5670 ) N ;
    - word\[159\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5670 ) N ;
    - word\[160\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 5670 ) N ;
    - word\[161\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 5670 ) N ;
    - word\[162\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 5670 ) N ;
    - word\[163\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 5670 ) N ;
    - word\[164\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5940 ) N ;
    - word\[165\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5940 ) N ;
    - word\[166\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5940 ) N ;
    - word\[167\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 5940 ) N ;
    - word\[168\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 5940 ) N ;
    - word\[169\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 5940 ) N ;
    - word\[170\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 5940 ) N ;
    - word\[171\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 5940 ) N ;
    - word\[172\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5940 ) N ;
    - word\[173\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 5940 ) N ;
    - word\[174\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 5940 ) N ;
    - word\[175\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 5940 ) N ;
    - word\[176\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 5940 ) N ;
    - word\[177\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 6210 ) N ;
    - word\[178\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 6210 ) N ;
    - word\[179\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 6210 ) N ;
    - word\[180\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 6210 ) N ;
    - word\[181\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 6210 ) N ;
    - word\[182\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 6210 ) N ;
    - word\[183\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 6210 ) N ;
    - word\[184\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 6210 ) N ;
    - word\[185\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 6210 ) N ;
    - word\[186\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 6210 ) N ;
    - word\[187\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 6210 ) N ;
    - word\[188\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 6210 ) N ;
    - word\[189\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 6210 ) N ;
    - word\[190\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - word\[191\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 6480 ) N ;
    - word\[192\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 6480 ) N ;
    - word\[193\] SDFHx1_ASAP7_75t_R + PLACED ( 5130 6480 ) N ;
    - word\[194\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
    - word\[195\] SDFHx1_ASAP7_75t_R + PLACED ( 7830 6480 ) N ;
    - word\[196\] SDFHx1_ASAP7_75t_R + PLACED ( 9180 6480 ) N ;
    - word\[197\] SDFHx1_ASAP7_75t_R + PLACED ( 10530 6480 ) N ;
    - word\[198\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 6480 ) N ;
    - word\[199\] SDFHx1_ASAP7_75t_R + PLACED ( 13230 6480 ) N ;
    - word\[200\] SDFHx1_ASAP7_75t_R + PLACED ( 14580 6480 ) N ;
    - word\[201\] SDFHx1_ASAP7_75t_R + PLACED ( 15930 6480 ) N ;
    - word\[202\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 6480 ) N ;
    - logic\[0\] fakeregfile_128x64 + PLACED ( 2000 10000 ) N ;
    - logic\[1\] fakeregfile_128x64 + PLACED ( 14500 10000 ) N ;
    - logic\[2\] fakeregfile_128x64 + PLACED ( 27000 10000 ) N ;
    - logic\[3\] fakeregfile_128x64 + PLACED ( 39500 10000 ) N ;
    - logic\[4\] fakeregfile_128x64 + PLACED ( 52000 10000 ) N ;
    - logic\[5\] fakeregfile_128x64 + PLACED ( 64500 10000 ) N ;
    - logic\[6\] fakeregfile_128x64 + PLACED ( 77000 10000 ) N ;
    - logic\[7\] fakeregfile_128x64 + PLACED ( 89500 10000 ) N ;
    - clock_mux0 OA222x2_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - clock_mux1 OA222x2_ASAP7_75t_R + PLACED ( 3080 2430 ) N ;
END COMPONENTS
GROUPS 4 ;
    - u_wr_lane0 u_wr_lane0.data\[0\] u_wr_lane0.data\[1\] + REGION u_wr_lane0 ;
    - u_wr_lane1 u_wr_lane1.data\[0\] u_wr_lane1.data\[1\] + REGION u_wr_lane1 ;
    - u_rd_lane0 u_rd_lane0.data\[0\] u_rd_lane0.data\[1\] + REGION u_rd_lane0 ;
    - u_rd_lane1 u_rd_lane1.data\[0\] u_rd_lane1.data\[1\] + REGION u_rd_lane1 ;
END GROUPS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clock_mux0 A1 ) ;
    - rqk0 ( PIN rqk0 ) ( clock_mux1 A1 ) ;
    - core_clock ( clock_mux0 Y ) ( word\[8\] CLK ) ;
    - lane_clock ( clock_mux1 Y ) ( u_rd_lane0.data\[0\] CLK ) ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( word\[8\] SI ) ;
    - chain_link ( word\[8\] QN ) ( u_rd_lane0.data\[0\] SI ) ;
    - scan_out\[0\] ( u_rd_lane0.data\[0\] QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
