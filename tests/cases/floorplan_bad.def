# Placed fetch slice cut down to its macros, a few cells and pins, with four
# planted faults: a macro turned by 90 degrees, cells in a pin channel, a
# fetch pin on the south edge and a flop without scan. Being cut down, it
# also fails on utilization, the logic gap and the missing scan flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetch_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 269406 92000 ) ;
ROW ROW_1_5 asap7sc7p5t 90990 1350 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_2_5 asap7sc7p5t 90990 1620 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_3_5 asap7sc7p5t 90990 1890 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_4_5 asap7sc7p5t 90990 2160 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_5_5 asap7sc7p5t 90990 2430 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_6_5 asap7sc7p5t 90990 2700 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_7_5 asap7sc7p5t 90990 2970 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_8_5 asap7sc7p5t 90990 3240 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_9_5 asap7sc7p5t 90990 3510 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_10_5 asap7sc7p5t 90990 3780 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_11_5 asap7sc7p5t 90990 4050 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_12_5 asap7sc7p5t 90990 4320 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_13_5 asap7sc7p5t 90990 4590 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_14_5 asap7sc7p5t 90990 4860 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_15_5 asap7sc7p5t 90990 5130 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_16_5 asap7sc7p5t 90990 5400 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_17_5 asap7sc7p5t 90990 5670 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_18_5 asap7sc7p5t 90990 5940 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_19_5 asap7sc7p5t 90990 6210 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_20_5 asap7sc7p5t 90990 6480 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_21_5 asap7sc7p5t 90990 6750 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_22_5 asap7sc7p5t 90990 7020 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_23_5 asap7sc7p5t 90990 7290 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_24_5 asap7sc7p5t 90990 7560 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_25_5 asap7sc7p5t 90990 7830 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_26_5 asap7sc7p5t 90990 8100 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_27_5 asap7sc7p5t 90990 8370 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_28_5 asap7sc7p5t 90990 8640 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_29_5 asap7sc7p5t 90990 8910 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_30_5 asap7sc7p5t 90990 9180 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_31_5 asap7sc7p5t 90990 9450 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_32_5 asap7sc7p5t 90990 9720 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_33_5 asap7sc7p5t 90990 9990 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_34_5 asap7sc7p5t 90990 10260 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_35_5 asap7sc7p5t 90990 10530 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_36_5 asap7sc7p5t 90990 10800 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_37_5 asap7sc7p5t 90990 11070 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_38_5 asap7sc7p5t 90990 11340 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_39_5 asap7sc7p5t 90990 11610 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_40_5 asap7sc7p5t 90990 11880 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_41_5 asap7sc7p5t 90990 12150 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_42_5 asap7sc7p5t 90990 12420 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_43_5 asap7sc7p5t 90990 12690 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_44_5 asap7sc7p5t 90990 12960 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_45_5 asap7sc7p5t 90990 13230 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_46_5 asap7sc7p5t 90990 13500 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_47_5 asap7sc7p5t 90990 13770 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_48_5 asap7sc7p5t 90990 14040 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_49_5 asap7sc7p5t 90990 14310 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_50_5 asap7sc7p5t 90990 14580 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_51_5 asap7sc7p5t 90990 14850 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_52_5 asap7sc7p5t 90990 15120 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_53_5 asap7sc7p5t 90990 15390 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_54_5 asap7sc7p5t 90990 15660 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_55_5 asap7sc7p5t 90990 15930 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_56_5 asap7sc7p5t 90990 16200 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_57_5 asap7sc7p5t 90990 16470 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_58_5 asap7sc7p5t 90990 16740 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_59_5 asap7sc7p5t 90990 17010 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_60_5 asap7sc7p5t 90990 17280 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_61_5 asap7sc7p5t 90990 17550 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_62_5 asap7sc7p5t 90990 17820 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_63_5 asap7sc7p5t 90990 18090 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_64_5 asap7sc7p5t 90990 18360 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_65_5 asap7sc7p5t 90990 18630 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_66_5 asap7sc7p5t 90990 18900 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_67_5 asap7sc7p5t 90990 19170 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_68_5 asap7sc7p5t 90990 19440 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_69_5 asap7sc7p5t 90990 19710 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_70_5 asap7sc7p5t 90990 19980 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_71_5 asap7sc7p5t 90990 20250 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_72_5 asap7sc7p5t 90990 20520 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_73_5 asap7sc7p5t 90990 20790 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_74_5 asap7sc7p5t 90990 21060 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_75_5 asap7sc7p5t 90990 21330 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_76_5 asap7sc7p5t 90990 21600 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_77_5 asap7sc7p5t 90990 21870 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_78_5 asap7sc7p5t 90990 22140 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_79_5 asap7sc7p5t 90990 22410 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_80_5 asap7sc7p5t 90990 22680 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_81_5 asap7sc7p5t 90990 22950 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_82_5 asap7sc7p5t 90990 23220 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_83_5 asap7sc7p5t 90990 23490 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_84_5 asap7sc7p5t 90990 23760 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_85_5 asap7sc7p5t 90990 24030 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_86_5 asap7sc7p5t 90990 24300 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_87_5 asap7sc7p5t 90990 24570 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_88_5 asap7sc7p5t 90990 24840 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_89_5 asap7sc7p5t 90990 25110 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_90_5 asap7sc7p5t 90990 25380 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_91_5 asap7sc7p5t 90990 25650 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_92_5 asap7sc7p5t 90990 25920 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_93_5 asap7sc7p5t 90990 26190 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_94_5 asap7sc7p5t 90990 26460 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_95_5 asap7sc7p5t 90990 26730 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_96_5 asap7sc7p5t 90990 27000 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_97_5 asap7sc7p5t 90990 27270 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_98_5 asap7sc7p5t 90990 27540 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_99_5 asap7sc7p5t 90990 27810 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_100_5 asap7sc7p5t 90990 28080 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_101_5 asap7sc7p5t 90990 28350 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_102_5 asap7sc7p5t 90990 28620 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_103_5 asap7sc7p5t 90990 28890 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_104_5 asap7sc7p5t 90990 29160 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_105_5 asap7sc7p5t 90990 29430 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_106_5 asap7sc7p5t 90990 29700 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_107_5 asap7sc7p5t 90990 29970 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_108_5 asap7sc7p5t 90990 30240 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_109_5 asap7sc7p5t 90990 30510 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_110_5 asap7sc7p5t 90990 30780 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_111_5 asap7sc7p5t 90990 31050 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_112_5 asap7sc7p5t 90990 31320 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_113_5 asap7sc7p5t 90990 31590 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_114_5 asap7sc7p5t 90990 31860 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_115_6 asap7sc7p5t 109728 32130 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_116_6 asap7sc7p5t 109728 32400 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_117_6 asap7sc7p5t 109728 32670 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_118_6 asap7sc7p5t 109728 32940 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_119_6 asap7sc7p5t 109728 33210 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_120_6 asap7sc7p5t 109728 33480 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_121_6 asap7sc7p5t 109728 33750 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_122_6 asap7sc7p5t 109728 34020 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_123_6 asap7sc7p5t 109728 34290 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_124_6 asap7sc7p5t 109728 34560 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_125_6 asap7sc7p5t 109728 34830 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_126_6 asap7sc7p5t 109728 35100 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_127_6 asap7sc7p5t 109728 35370 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_128_6 asap7sc7p5t 109728 35640 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_129_6 asap7sc7p5t 109728 35910 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_130_6 asap7sc7p5t 109728 36180 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_131_6 asap7sc7p5t 109728 36450 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_132_6 asap7sc7p5t 109728 36720 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_133_6 asap7sc7p5t 109728 36990 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_134_6 asap7sc7p5t 109728 37260 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_135_6 asap7sc7p5t 109728 37530 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_136_6 asap7sc7p5t 109728 37800 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_137_6 asap7sc7p5t 109728 38070 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_138_6 asap7sc7p5t 109728 38340 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_139_6 asap7sc7p5t 109728 38610 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_140_6 asap7sc7p5t 109728 38880 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_141_6 asap7sc7p5t 109728 39150 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_142_6 asap7sc7p5t 109728 39420 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_143_6 asap7sc7p5t 109728 39690 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_144_6 asap7sc7p5t 109728 39960 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_145_6 asap7sc7p5t 109728 40230 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_146_6 asap7sc7p5t 109728 40500 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_147_6 asap7sc7p5t 109728 40770 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_148_6 asap7sc7p5t 109728 41040 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_149_6 asap7sc7p5t 109728 41310 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_150_6 asap7sc7p5t 109728 41580 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_151_6 asap7sc7p5t 109728 41850 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_152_6 asap7sc7p5t 109728 42120 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_153_6 asap7sc7p5t 109728 42390 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_154_6 asap7sc7p5t 109728 42660 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_155_6 asap7sc7p5t 109728 42930 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_156_6 asap7sc7p5t 109728 43200 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_157_6 asap7sc7p5t 109728 43470 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_158_6 asap7sc7p5t 109728 43740 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_159_6 asap7sc7p5t 109728 44010 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_160_6 asap7sc7p5t 109728 44280 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_161_6 asap7sc7p5t 109728 44550 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_162_6 asap7sc7p5t 109728 44820 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_163_6 asap7sc7p5t 109728 45090 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_164_6 asap7sc7p5t 109728 45360 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_165_6 asap7sc7p5t 109728 45630 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_166_6 asap7sc7p5t 109728 45900 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_167_6 asap7sc7p5t 109728 46170 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_168_6 asap7sc7p5t 109728 46440 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_169_6 asap7sc7p5t 109728 46710 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_170_6 asap7sc7p5t 109728 46980 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_171_6 asap7sc7p5t 109728 47250 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_172_6 asap7sc7p5t 109728 47520 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_173_6 asap7sc7p5t 109728 47790 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_174_6 asap7sc7p5t 109728 48060 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_175_6 asap7sc7p5t 109728 48330 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_176_6 asap7sc7p5t 109728 48600 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_177_6 asap7sc7p5t 109728 48870 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_178_6 asap7sc7p5t 109728 49140 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_179_6 asap7sc7p5t 109728 49410 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_180_6 asap7sc7p5t 109728 49680 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_181_6 asap7sc7p5t 109728 49950 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_182_6 asap7sc7p5t 109728 50220 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_183_6 asap7sc7p5t 109728 50490 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_184_6 asap7sc7p5t 109728 50760 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_185_6 asap7sc7p5t 109728 51030 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_186_6 asap7sc7p5t 109728 51300 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_187_6 asap7sc7p5t 109728 51570 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_188_6 asap7sc7p5t 109728 51840 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_189_6 asap7sc7p5t 109728 52110 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_190_6 asap7sc7p5t 109728 52380 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_191_6 asap7sc7p5t 109728 52650 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_192_6 asap7sc7p5t 109728 52920 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_193_6 asap7sc7p5t 109728 53190 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_194_6 asap7sc7p5t 109728 53460 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_195_6 asap7sc7p5t 109728 53730 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_196_6 asap7sc7p5t 109728 54000 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_197_6 asap7sc7p5t 109728 54270 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_198_6 asap7sc7p5t 109728 54540 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_199_6 asap7sc7p5t 109728 54810 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_200_6 asap7sc7p5t 109728 55080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_201_6 asap7sc7p5t 109728 55350 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_202_6 asap7sc7p5t 109728 55620 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_203_6 asap7sc7p5t 109728 55890 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_204_6 asap7sc7p5t 109728 56160 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_205_6 asap7sc7p5t 109728 56430 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_206_6 asap7sc7p5t 109728 56700 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_207_6 asap7sc7p5t 109728 56970 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_208_6 asap7sc7p5t 109728 57240 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_209_6 asap7sc7p5t 109728 57510 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_210_6 asap7sc7p5t 109728 57780 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_211_6 asap7sc7p5t 109728 58050 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_212_6 asap7sc7p5t 109728 58320 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_213_6 asap7sc7p5t 109728 58590 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_214_6 asap7sc7p5t 109728 58860 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_215_6 asap7sc7p5t 109728 59130 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_216_6 asap7sc7p5t 109728 59400 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_217_5 asap7sc7p5t 90990 59670 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_218_5 asap7sc7p5t 90990 59940 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_219_5 asap7sc7p5t 90990 60210 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_220_5 asap7sc7p5t 90990 60480 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_221_5 asap7sc7p5t 90990 60750 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_222_5 asap7sc7p5t 90990 61020 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_223_5 asap7sc7p5t 90990 61290 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_224_5 asap7sc7p5t 90990 61560 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_225_5 asap7sc7p5t 90990 61830 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_226_5 asap7sc7p5t 90990 62100 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_227_5 asap7sc7p5t 90990 62370 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_228_5 asap7sc7p5t 90990 62640 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_229_5 asap7sc7p5t 90990 62910 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_230_5 asap7sc7p5t 90990 63180 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_231_5 asap7sc7p5t 90990 63450 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_232_5 asap7sc7p5t 90990 63720 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_233_5 asap7sc7p5t 90990 63990 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_234_5 asap7sc7p5t 90990 64260 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_235_5 asap7sc7p5t 90990 64530 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_236_5 asap7sc7p5t 90990 64800 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_237_5 asap7sc7p5t 90990 65070 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_238_5 asap7sc7p5t 90990 65340 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_239_5 asap7sc7p5t 90990 65610 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_240_5 asap7sc7p5t 90990 65880 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_241_5 asap7sc7p5t 90990 66150 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_242_5 asap7sc7p5t 90990 66420 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_243_5 asap7sc7p5t 90990 66690 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_244_5 asap7sc7p5t 90990 66960 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_245_5 asap7sc7p5t 90990 67230 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_246_5 asap7sc7p5t 90990 67500 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_247_5 asap7sc7p5t 90990 67770 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_248_5 asap7sc7p5t 90990 68040 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_249_5 asap7sc7p5t 90990 68310 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_250_5 asap7sc7p5t 90990 68580 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_251_5 asap7sc7p5t 90990 68850 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_252_5 asap7sc7p5t 90990 69120 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_253_5 asap7sc7p5t 90990 69390 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_254_5 asap7sc7p5t 90990 69660 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_255_5 asap7sc7p5t 90990 69930 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_256_5 asap7sc7p5t 90990 70200 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_257_5 asap7sc7p5t 90990 70470 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_258_5 asap7sc7p5t 90990 70740 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_259_5 asap7sc7p5t 90990 71010 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_260_5 asap7sc7p5t 90990 71280 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_261_5 asap7sc7p5t 90990 71550 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_262_5 asap7sc7p5t 90990 71820 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_263_5 asap7sc7p5t 90990 72090 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_264_5 asap7sc7p5t 90990 72360 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_265_5 asap7sc7p5t 90990 72630 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_266_5 asap7sc7p5t 90990 72900 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_267_5 asap7sc7p5t 90990 73170 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_268_5 asap7sc7p5t 90990 73440 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_269_5 asap7sc7p5t 90990 73710 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_270_5 asap7sc7p5t 90990 73980 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_271_5 asap7sc7p5t 90990 74250 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_272_5 asap7sc7p5t 90990 74520 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_273_5 asap7sc7p5t 90990 74790 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_274_5 asap7sc7p5t 90990 75060 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_275_5 asap7sc7p5t 90990 75330 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_276_5 asap7sc7p5t 90990 75600 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_277_5 asap7sc7p5t 90990 75870 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_278_5 asap7sc7p5t 90990 76140 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_279_5 asap7sc7p5t 90990 76410 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_280_5 asap7sc7p5t 90990 76680 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_281_5 asap7sc7p5t 90990 76950 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_282_5 asap7sc7p5t 90990 77220 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_283_5 asap7sc7p5t 90990 77490 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_284_5 asap7sc7p5t 90990 77760 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_285_5 asap7sc7p5t 90990 78030 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_286_5 asap7sc7p5t 90990 78300 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_287_5 asap7sc7p5t 90990 78570 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_288_5 asap7sc7p5t 90990 78840 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_289_5 asap7sc7p5t 90990 79110 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_290_5 asap7sc7p5t 90990 79380 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_291_5 asap7sc7p5t 90990 79650 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_292_5 asap7sc7p5t 90990 79920 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_293_5 asap7sc7p5t 90990 80190 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_294_5 asap7sc7p5t 90990 80460 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_295_5 asap7sc7p5t 90990 80730 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_296_5 asap7sc7p5t 90990 81000 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_297_5 asap7sc7p5t 90990 81270 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_298_5 asap7sc7p5t 90990 81540 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_299_5 asap7sc7p5t 90990 81810 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_300_5 asap7sc7p5t 90990 82080 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_301_5 asap7sc7p5t 90990 82350 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_302_5 asap7sc7p5t 90990 82620 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_303_5 asap7sc7p5t 90990 82890 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_304_5 asap7sc7p5t 90990 83160 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_305_5 asap7sc7p5t 90990 83430 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_306_5 asap7sc7p5t 90990 83700 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_307_5 asap7sc7p5t 90990 83970 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_308_5 asap7sc7p5t 90990 84240 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_309_5 asap7sc7p5t 90990 84510 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_310_5 asap7sc7p5t 90990 84780 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_311_5 asap7sc7p5t 90990 85050 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_312_5 asap7sc7p5t 90990 85320 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_313_5 asap7sc7p5t 90990 85590 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_314_5 asap7sc7p5t 90990 85860 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_315_5 asap7sc7p5t 90990 86130 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_316_5 asap7sc7p5t 90990 86400 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_317_5 asap7sc7p5t 90990 86670 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_318_5 asap7sc7p5t 90990 86940 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_319_5 asap7sc7p5t 90990 87210 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_320_5 asap7sc7p5t 90990 87480 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_321_5 asap7sc7p5t 90990 87750 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_322_5 asap7sc7p5t 90990 88020 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_323_5 asap7sc7p5t 90990 88290 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_324_5 asap7sc7p5t 90990 88560 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_325_5 asap7sc7p5t 90990 88830 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_326_5 asap7sc7p5t 90990 89100 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_327_5 asap7sc7p5t 90990 89370 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_328_5 asap7sc7p5t 90990 89640 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_329_5 asap7sc7p5t 90990 89910 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_330_5 asap7sc7p5t 90990 90180 N DO 1619 BY 1 STEP 54 0 ;
ROW ROW_331_5 asap7sc7p5t 90990 90450 FS DO 1619 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 90990 1080 N DO 1619 BY 1 STEP 54 0 ;
TRACKS X 116 DO 3366 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1149 STEP 80 LAYER Pad ;
TRACKS X 116 DO 3366 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1149 STEP 80 LAYER M9 ;
TRACKS X 116 DO 3366 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1149 STEP 80 LAYER M8 ;
TRACKS X 16 DO 4209 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1438 STEP 64 LAYER M7 ;
TRACKS X 60 DO 5612 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1438 STEP 64 LAYER M6 ;
TRACKS X 12 DO 5613 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1917 STEP 48 LAYER M5 ;
TRACKS X 45 DO 7482 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1917 STEP 48 LAYER M4 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 341 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 341 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 341 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 341 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 341 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 340 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 340 STEP 270 LAYER M2 ;
TRACKS X 9 DO 7484 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2556 STEP 36 LAYER M1 ;
VIAS 5 ;
    - via1_2_120_18_1_3_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 54 ;
    - PHY_EDGE_ROW_0_5_Left_216 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 1080 ) N ;
    - PHY_EDGE_ROW_0_5_Right_331 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 1080 ) FN ;
    - PHY_EDGE_ROW_100_5_Left_201 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 28080 ) N ;
    - PHY_EDGE_ROW_100_5_Right_316 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 28080 ) FN ;
    - PHY_EDGE_ROW_101_5_Left_202 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 28350 ) FS ;
    - PHY_EDGE_ROW_101_5_Right_317 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 28350 ) S ;
    - PHY_EDGE_ROW_102_5_Left_203 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 28620 ) N ;
    - PHY_EDGE_ROW_102_5_Right_318 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 28620 ) FN ;
    - PHY_EDGE_ROW_103_5_Left_204 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 28890 ) FS ;
    - PHY_EDGE_ROW_103_5_Right_319 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 28890 ) S ;
    - PHY_EDGE_ROW_104_5_Left_205 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 29160 ) N ;
    - PHY_EDGE_ROW_104_5_Right_320 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 29160 ) FN ;
    - PHY_EDGE_ROW_105_5_Left_206 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 29430 ) FS ;
    - PHY_EDGE_ROW_105_5_Right_321 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 29430 ) S ;
    - PHY_EDGE_ROW_106_5_Left_207 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 29700 ) N ;
    - PHY_EDGE_ROW_106_5_Right_322 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 29700 ) FN ;
    - PHY_EDGE_ROW_107_5_Left_208 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 29970 ) FS ;
    - PHY_EDGE_ROW_107_5_Right_323 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 29970 ) S ;
    - PHY_EDGE_ROW_108_5_Left_209 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 30240 ) N ;
    - PHY_EDGE_ROW_108_5_Right_324 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 30240 ) FN ;
    - PHY_EDGE_ROW_109_5_Left_210 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 30510 ) FS ;
    - PHY_EDGE_ROW_109_5_Right_325 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 30510 ) S ;
    - PHY_EDGE_ROW_10_5_Left_111 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 3780 ) N ;
    - PHY_EDGE_ROW_10_5_Right_226 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 3780 ) FN ;
    - PHY_EDGE_ROW_110_5_Left_211 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 30780 ) N ;
    - PHY_EDGE_ROW_110_5_Right_326 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 30780 ) FN ;
    - PHY_EDGE_ROW_111_5_Left_212 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 31050 ) FS ;
    - PHY_EDGE_ROW_111_5_Right_327 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 31050 ) S ;
    - PHY_EDGE_ROW_112_5_Left_213 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 31320 ) N ;
    - PHY_EDGE_ROW_112_5_Right_328 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 31320 ) FN ;
    - PHY_EDGE_ROW_113_5_Left_214 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 31590 ) FS ;
    - PHY_EDGE_ROW_113_5_Right_329 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 31590 ) S ;
    - PHY_EDGE_ROW_114_5_Left_215 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 90990 31860 ) N ;
    - PHY_EDGE_ROW_114_5_Right_330 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 178308 31860 ) FN ;
    - PHY_EDGE_ROW_115_6_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 109728 32130 ) FS ;
    - PHY_EDGE_ROW_115_6_Right_332 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 159570 32130 ) S ;
    - PHY_EDGE_ROW_116_6_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 109728 32400 ) N ;
    - PHY_EDGE_ROW_116_6_Right_333 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 159570 32400 ) FN ;
    - PHY_EDGE_ROW_117_6_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 109728 32670 ) FS ;
    - PHY_EDGE_ROW_117_6_Right_334 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 159570 32670 ) S ;
    - g_bank\[0\].u_bank.g_way\[0\].u_data.u_macro fakeram_256x128 + FIXED ( 1080 3780 ) FN ;
    - g_bank\[0\].u_bank.g_way\[1\].u_data.u_macro fakeram_256x128 + FIXED ( 27800 3780 ) N ;
    - g_bank\[0\].u_bank.g_way\[2\].u_data.u_macro fakeram_256x128 + FIXED ( 46520 3780 ) FN ;
    - g_bank\[0\].u_bank.g_way\[3\].u_data.u_macro fakeram_256x128 + FIXED ( 73240 3780 ) N ;
    - g_bank\[0\].u_bank.u_tag.u_macro fakeram7_128x64 + FIXED ( 91960 35100 ) FN ;
    - g_bank\[1\].u_bank.g_way\[0\].u_data.u_macro fakeram_256x128 + FIXED ( 224886 3780 ) FN ;
    - g_bank\[1\].u_bank.g_way\[1\].u_data.u_macro fakeram_256x128 + FIXED ( 251606 3780 ) N ;
    - g_bank\[1\].u_bank.g_way\[2\].u_data.u_macro fakeram_256x128 + FIXED ( 179446 3780 ) FN ;
    - g_bank\[1\].u_bank.g_way\[3\].u_data.u_macro fakeram_256x128 + FIXED ( 206166 3780 ) E ;
    - g_bank\[1\].u_bank.u_tag.u_macro fakeram7_128x64 + FIXED ( 160726 35100 ) N ;
    - channel_cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20000 ) N ;
    - channel_cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20540 ) N ;
    - channel_cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 20000 21080 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 20000 ) N ;
END COMPONENTS
PINS 12 ;
    - fetch_req_valid[0] + NET fetch_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117276 91958 ) N ;
    - fetch_req_valid[1] + NET fetch_req_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 127740 0 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 126012 42 ) N ;
END PINS
END DESIGN
