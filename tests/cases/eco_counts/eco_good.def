# ECO within the limits: 7 of 240 touched, a 4.5 um move, fill redone (written by make_cases.py in this folder)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attnpool_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113184 203580 ) ;

COMPONENTS 250 ;
    - u_logic.cell_000 INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic.cell_001 BUFx2_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_logic.cell_002 NAND2x2_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - u_logic.cell_003 SDFHx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_logic.cell_004 AO21x1_ASAP7_75t_L + PLACED ( 1944 1080 ) FN ;
    - u_logic.cell_005 AND2x2_ASAP7_75t_R + PLACED ( 5160 2580 ) N ;
    - u_logic.cell_006 OA21x2_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - u_logic.cell_007 XOR2x2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - u_logic.cell_008 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - u_logic.cell_009 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_logic.cell_010 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_logic.cell_011 SDFHx1_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - u_logic.cell_012 AO21x1_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
    - u_logic.cell_013 AND2x2_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - u_logic.cell_014 OA21x2_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - u_logic.cell_015 XOR2x2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_logic.cell_016 INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - u_logic.cell_018 NAND2x1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - u_logic.cell_019 SDFHx1_ASAP7_75t_SL + PLACED ( 5184 1080 ) N ;
    - u_logic.cell_020 AO21x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_logic.cell_021 AND2x2_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - u_logic.cell_022 OA21x2_ASAP7_75t_SL + PLACED ( 5832 1080 ) N ;
    - u_logic.cell_023 XOR2x2_ASAP7_75t_SL + PLACED ( 6048 1080 ) N ;
    - u_logic.cell_024 INVx1_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - u_logic.cell_025 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_logic.cell_026 NAND2x1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - u_logic.cell_027 SDFHx1_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
    - u_logic.cell_028 AO21x1_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - u_logic.cell_029 AND2x2_ASAP7_75t_R + PLACED ( 7344 1080 ) N ;
    - u_logic.cell_030 OA21x2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_logic.cell_031 XOR2x2_ASAP7_75t_SL + PLACED ( 7776 1080 ) N ;
    - u_logic.cell_032 INVx1_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - u_logic.cell_033 BUFx2_ASAP7_75t_R + PLACED ( 8208 1080 ) N ;
    - u_logic.cell_034 NAND2x1_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
    - u_logic.cell_035 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - u_logic.cell_036 AO21x1_ASAP7_75t_L + PLACED ( 8856 1080 ) N ;
    - u_logic.cell_037 AND2x2_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - u_logic.cell_038 OA21x2_ASAP7_75t_SL + PLACED ( 9288 1080 ) N ;
    - u_logic.cell_039 XOR2x2_ASAP7_75t_SL + PLACED ( 9504 1080 ) N ;
    - u_logic.cell_040 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_logic.cell_041 BUFx2_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - u_logic.cell_042 NAND2x1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - u_logic.cell_043 SDFHx1_ASAP7_75t_SL + PLACED ( 1728 1350 ) FS ;
    - u_logic.cell_044 AO21x1_ASAP7_75t_L + PLACED ( 1944 1350 ) FS ;
    - u_logic.cell_045 AND2x2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_logic.cell_046 OA21x2_ASAP7_75t_SL + PLACED ( 2376 1350 ) FS ;
    - u_logic.cell_047 XOR2x2_ASAP7_75t_SL + PLACED ( 2592 1350 ) FS ;
    - u_logic.cell_048 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - u_logic.cell_049 BUFx2_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - u_logic.cell_050 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_logic.cell_051 SDFHx1_ASAP7_75t_SL + PLACED ( 3456 1350 ) FS ;
    - u_logic.cell_052 AO21x1_ASAP7_75t_L + PLACED ( 3672 1350 ) FS ;
    - u_logic.cell_053 AND2x2_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - u_logic.cell_054 OA21x2_ASAP7_75t_SL + PLACED ( 4104 1350 ) FS ;
    - u_logic.cell_055 XOR2x2_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - u_logic.cell_056 INVx1_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - u_logic.cell_057 BUFx2_ASAP7_75t_R + PLACED ( 4752 1350 ) FS ;
    - u_logic.cell_058 NAND2x1_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - u_logic.cell_059 SDFHx1_ASAP7_75t_SL + PLACED ( 5184 1350 ) FS ;
    - u_logic.cell_060 AO21x1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - u_logic.cell_061 AND2x2_ASAP7_75t_R + PLACED ( 5616 1350 ) FS ;
    - u_logic.cell_062 OA21x2_ASAP7_75t_SL + PLACED ( 5832 1350 ) FS ;
    - u_logic.cell_063 XOR2x2_ASAP7_75t_SL + PLACED ( 6048 1350 ) FS ;
    - u_logic.cell_064 INVx1_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - u_logic.cell_065 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - u_logic.cell_066 NAND2x1_ASAP7_75t_R + PLACED ( 6696 1350 ) FS ;
    - u_logic.cell_067 SDFHx1_ASAP7_75t_SL + PLACED ( 6912 1350 ) FS ;
    - u_logic.cell_068 AO21x1_ASAP7_75t_L + PLACED ( 7128 1350 ) FS ;
    - u_logic.cell_069 AND2x2_ASAP7_75t_R + PLACED ( 7344 1350 ) FS ;
    - u_logic.cell_070 OA21x2_ASAP7_75t_SL + PLACED ( 7560 1350 ) FS ;
    - u_logic.cell_071 XOR2x2_ASAP7_75t_SL + PLACED ( 7776 1350 ) FS ;
    - u_logic.cell_072 INVx1_ASAP7_75t_R + PLACED ( 7992 1350 ) FS ;
    - u_logic.cell_073 BUFx2_ASAP7_75t_R + PLACED ( 8208 1350 ) FS ;
    - u_logic.cell_074 NAND2x1_ASAP7_75t_R + PLACED ( 8424 1350 ) FS ;
    - u_logic.cell_075 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1350 ) FS ;
    - u_logic.cell_076 AO21x1_ASAP7_75t_L + PLACED ( 8856 1350 ) FS ;
    - u_logic.cell_077 AND2x2_ASAP7_75t_R + PLACED ( 9072 1350 ) FS ;
    - u_logic.cell_078 OA21x2_ASAP7_75t_SL + PLACED ( 9288 1350 ) FS ;
    - u_logic.cell_079 XOR2x2_ASAP7_75t_SL + PLACED ( 9504 1350 ) FS ;
    - u_logic.cell_080 INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_logic.cell_081 BUFx2_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
    - u_logic.cell_082 NAND2x1_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - u_logic.cell_083 SDFHx1_ASAP7_75t_SL + PLACED ( 1728 1620 ) N ;
    - u_logic.cell_084 AO21x1_ASAP7_75t_L + PLACED ( 1944 1620 ) N ;
    - u_logic.cell_085 AND2x2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - u_logic.cell_086 OA21x2_ASAP7_75t_SL + PLACED ( 2376 1620 ) N ;
    - u_logic.cell_087 XOR2x2_ASAP7_75t_SL + PLACED ( 2592 1620 ) N ;
    - u_logic.cell_088 INVx1_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - u_logic.cell_089 BUFx2_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - u_logic.cell_090 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - u_logic.cell_091 SDFHx1_ASAP7_75t_SL + PLACED ( 3456 1620 ) N ;
    - u_logic.cell_092 AO21x1_ASAP7_75t_L + PLACED ( 3672 1620 ) N ;
    - u_logic.cell_093 AND2x2_ASAP7_75t_R + PLACED ( 3888 1620 ) N ;
    - u_logic.cell_094 OA21x2_ASAP7_75t_SL + PLACED ( 4104 1620 ) N ;
    - u_logic.cell_095 XOR2x2_ASAP7_75t_SL + PLACED ( 4320 1620 ) N ;
    - u_logic.cell_096 INVx1_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - u_logic.cell_097 BUFx2_ASAP7_75t_R + PLACED ( 4752 1620 ) N ;
    - u_logic.cell_098 NAND2x1_ASAP7_75t_R + PLACED ( 4968 1620 ) N ;
    - u_logic.cell_099 SDFHx1_ASAP7_75t_SL + PLACED ( 5184 1620 ) N ;
    - u_logic.cell_100 AO21x1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - u_logic.cell_101 AND2x2_ASAP7_75t_R + PLACED ( 5616 1620 ) N ;
    - u_logic.cell_102 OA21x2_ASAP7_75t_SL + PLACED ( 5832 1620 ) N ;
    - u_logic.cell_103 XOR2x2_ASAP7_75t_SL + PLACED ( 6048 1620 ) N ;
    - u_logic.cell_104 INVx1_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - u_logic.cell_105 BUFx2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - u_logic.cell_106 NAND2x1_ASAP7_75t_R + PLACED ( 6696 1620 ) N ;
    - u_logic.cell_107 SDFHx1_ASAP7_75t_SL + PLACED ( 6912 1620 ) N ;
    - u_logic.cell_108 AO21x1_ASAP7_75t_L + PLACED ( 7128 1620 ) N ;
    - u_logic.cell_109 AND2x2_ASAP7_75t_R + PLACED ( 7344 1620 ) N ;
    - u_logic.cell_110 OA21x2_ASAP7_75t_SL + PLACED ( 7560 1620 ) N ;
    - u_logic.cell_111 XOR2x2_ASAP7_75t_R + PLACED ( 7776 1620 ) N ;
    - u_logic.cell_112 INVx1_ASAP7_75t_R + PLACED ( 7992 1620 ) N ;
    - u_logic.cell_113 BUFx2_ASAP7_75t_R + PLACED ( 8208 1620 ) N ;
    - u_logic.cell_114 NAND2x1_ASAP7_75t_R + PLACED ( 8424 1620 ) N ;
    - u_logic.cell_115 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - u_logic.cell_116 AO21x1_ASAP7_75t_L + PLACED ( 8856 1620 ) N ;
    - u_logic.cell_117 AND2x2_ASAP7_75t_R + PLACED ( 9072 1620 ) N ;
    - u_logic.cell_118 OA21x2_ASAP7_75t_SL + PLACED ( 9288 1620 ) N ;
    - u_logic.cell_119 XOR2x2_ASAP7_75t_R + PLACED ( 9504 1620 ) N ;
    - u_logic.cell_120 INVx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_logic.cell_121 BUFx2_ASAP7_75t_R + PLACED ( 1296 1890 ) FS ;
    - u_logic.cell_122 NAND2x1_ASAP7_75t_R + PLACED ( 1512 1890 ) FS ;
    - u_logic.cell_123 SDFHx1_ASAP7_75t_R + PLACED ( 1728 1890 ) FS ;
    - u_logic.cell_124 AO21x1_ASAP7_75t_L + PLACED ( 1944 1890 ) FS ;
    - u_logic.cell_125 AND2x2_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - u_logic.cell_126 OA21x2_ASAP7_75t_SL + PLACED ( 2376 1890 ) FS ;
    - u_logic.cell_127 XOR2x2_ASAP7_75t_R + PLACED ( 2592 1890 ) FS ;
    - u_logic.cell_128 INVx1_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
    - u_logic.cell_129 BUFx2_ASAP7_75t_R + PLACED ( 3024 1890 ) FS ;
    - u_logic.cell_130 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - u_logic.cell_131 SDFHx1_ASAP7_75t_R + PLACED ( 3456 1890 ) FS ;
    - u_logic.cell_132 AO21x1_ASAP7_75t_L + PLACED ( 3672 1890 ) FS ;
    - u_logic.cell_133 AND2x2_ASAP7_75t_R + PLACED ( 3888 1890 ) FS ;
    - u_logic.cell_134 OA21x2_ASAP7_75t_SL + PLACED ( 4104 1890 ) FS ;
    - u_logic.cell_135 XOR2x2_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
    - u_logic.cell_136 INVx1_ASAP7_75t_R + PLACED ( 4536 1890 ) FS ;
    - u_logic.cell_137 BUFx2_ASAP7_75t_R + PLACED ( 4752 1890 ) FS ;
    - u_logic.cell_138 NAND2x1_ASAP7_75t_R + PLACED ( 4968 1890 ) FS ;
    - u_logic.cell_139 SDFHx1_ASAP7_75t_R + PLACED ( 5184 1890 ) FS ;
    - u_logic.cell_140 AO21x1_ASAP7_75t_L + PLACED ( 5400 1890 ) FS ;
    - u_logic.cell_141 AND2x2_ASAP7_75t_R + PLACED ( 5616 1890 ) FS ;
    - u_logic.cell_142 OA21x2_ASAP7_75t_SL + PLACED ( 5832 1890 ) FS ;
    - u_logic.cell_143 XOR2x2_ASAP7_75t_R + PLACED ( 6048 1890 ) FS ;
    - u_logic.cell_144 INVx1_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - u_logic.cell_145 BUFx2_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
    - u_logic.cell_146 NAND2x1_ASAP7_75t_R + PLACED ( 6696 1890 ) FS ;
    - u_logic.cell_147 SDFHx1_ASAP7_75t_R + PLACED ( 6912 1890 ) FS ;
    - u_logic.cell_148 AO21x1_ASAP7_75t_L + PLACED ( 7128 1890 ) FS ;
    - u_logic.cell_149 AND2x2_ASAP7_75t_R + PLACED ( 7344 1890 ) FS ;
    - u_logic.cell_150 OA21x2_ASAP7_75t_SL + PLACED ( 7560 1890 ) FS ;
    - u_logic.cell_151 XOR2x2_ASAP7_75t_R + PLACED ( 7776 1890 ) FS ;
    - u_logic.cell_152 INVx1_ASAP7_75t_R + PLACED ( 7992 1890 ) FS ;
    - u_logic.cell_153 BUFx2_ASAP7_75t_R + PLACED ( 8208 1890 ) FS ;
    - u_logic.cell_154 NAND2x1_ASAP7_75t_R + PLACED ( 8424 1890 ) FS ;
    - u_logic.cell_155 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - u_logic.cell_156 AO21x1_ASAP7_75t_L + PLACED ( 8856 1890 ) FS ;
    - u_logic.cell_157 AND2x2_ASAP7_75t_R + PLACED ( 9072 1890 ) FS ;
    - u_logic.cell_158 OA21x2_ASAP7_75t_SL + PLACED ( 9288 1890 ) FS ;
    - u_logic.cell_159 XOR2x2_ASAP7_75t_R + PLACED ( 9504 1890 ) FS ;
    - u_logic.cell_160 INVx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_logic.cell_161 BUFx2_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - u_logic.cell_162 NAND2x1_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - u_logic.cell_163 SDFHx1_ASAP7_75t_R + PLACED ( 1728 2160 ) N ;
    - u_logic.cell_164 AO21x1_ASAP7_75t_L + PLACED ( 1944 2160 ) N ;
    - u_logic.cell_165 AND2x2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_logic.cell_166 OA21x2_ASAP7_75t_SL + PLACED ( 2376 2160 ) N ;
    - u_logic.cell_167 XOR2x2_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - u_logic.cell_168 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - u_logic.cell_169 BUFx2_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_logic.cell_170 NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_logic.cell_171 SDFHx1_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - u_logic.cell_172 AO21x1_ASAP7_75t_L + PLACED ( 3672 2160 ) N ;
    - u_logic.cell_173 AND2x2_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - u_logic.cell_174 OA21x2_ASAP7_75t_SL + PLACED ( 4104 2160 ) N ;
    - u_logic.cell_175 XOR2x2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_logic.cell_176 INVx1_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - u_logic.cell_177 BUFx2_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - u_logic.cell_178 NAND2x1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - u_logic.cell_179 SDFHx1_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - u_logic.cell_180 AO21x1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - u_logic.cell_181 AND2x2_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - u_logic.cell_182 OA21x2_ASAP7_75t_SL + PLACED ( 5832 2160 ) N ;
    - u_logic.cell_183 XOR2x2_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - u_logic.cell_184 INVx1_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - u_logic.cell_185 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_logic.cell_186 NAND2x1_ASAP7_75t_R + PLACED ( 6696 2160 ) N ;
    - u_logic.cell_187 SDFHx1_ASAP7_75t_R + PLACED ( 6912 2160 ) N ;
    - u_logic.cell_188 AO21x1_ASAP7_75t_L + PLACED ( 7128 2160 ) N ;
    - u_logic.cell_189 AND2x2_ASAP7_75t_R + PLACED ( 7344 2160 ) N ;
    - u_logic.cell_190 OA21x2_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - u_logic.cell_191 XOR2x2_ASAP7_75t_R + PLACED ( 7776 2160 ) N ;
    - u_logic.cell_192 INVx1_ASAP7_75t_R + PLACED ( 7992 2160 ) N ;
    - u_logic.cell_193 BUFx2_ASAP7_75t_R + PLACED ( 8208 2160 ) N ;
    - u_logic.cell_194 NAND2x1_ASAP7_75t_R + PLACED ( 8424 2160 ) N ;
    - u_logic.cell_195 SDFHx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_logic.cell_196 AO21x1_ASAP7_75t_L + PLACED ( 8856 2160 ) N ;
    - u_logic.cell_197 AND2x2_ASAP7_75t_R + PLACED ( 9072 2160 ) N ;
    - u_logic.cell_198 OA21x2_ASAP7_75t_SL + PLACED ( 9288 2160 ) N ;
    - u_logic.cell_199 XOR2x2_ASAP7_75t_R + PLACED ( 9504 2160 ) N ;
    - u_logic.cell_200 INVx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_logic.cell_201 BUFx2_ASAP7_75t_R + PLACED ( 1296 2430 ) FS ;
    - u_logic.cell_202 NAND2x1_ASAP7_75t_R + PLACED ( 1512 2430 ) FS ;
    - u_logic.cell_203 SDFHx1_ASAP7_75t_R + PLACED ( 1728 2430 ) FS ;
    - u_logic.cell_204 AO21x1_ASAP7_75t_L + PLACED ( 1944 2430 ) FS ;
    - u_logic.cell_205 AND2x2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_logic.cell_206 OA21x2_ASAP7_75t_SL + PLACED ( 2376 2430 ) FS ;
    - u_logic.cell_207 XOR2x2_ASAP7_75t_R + PLACED ( 2592 2430 ) FS ;
    - u_logic.cell_208 INVx1_ASAP7_75t_R + PLACED ( 2808 2430 ) FS ;
    - u_logic.cell_209 BUFx2_ASAP7_75t_R + PLACED ( 3024 2430 ) FS ;
    - u_logic.cell_210 NAND2x1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - u_logic.cell_211 SDFHx1_ASAP7_75t_R + PLACED ( 3456 2430 ) FS ;
    - u_logic.cell_212 AO21x1_ASAP7_75t_L + PLACED ( 3672 2430 ) FS ;
    - u_logic.cell_213 AND2x2_ASAP7_75t_R + PLACED ( 3888 2430 ) FS ;
    - u_logic.cell_214 OA21x2_ASAP7_75t_SL + PLACED ( 4104 2430 ) FS ;
    - u_logic.cell_215 XOR2x2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - u_logic.cell_216 INVx1_ASAP7_75t_R + PLACED ( 4536 2430 ) FS ;
    - u_logic.cell_217 BUFx2_ASAP7_75t_R + PLACED ( 4752 2430 ) FS ;
    - u_logic.cell_218 NAND2x1_ASAP7_75t_R + PLACED ( 4968 2430 ) FS ;
    - u_logic.cell_219 SDFHx1_ASAP7_75t_R + PLACED ( 5184 2430 ) FS ;
    - u_logic.cell_220 AO21x1_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - u_logic.cell_221 AND2x2_ASAP7_75t_R + PLACED ( 5616 2430 ) FS ;
    - u_logic.cell_222 OA21x2_ASAP7_75t_SL + PLACED ( 5832 2430 ) FS ;
    - u_logic.cell_223 XOR2x2_ASAP7_75t_R + PLACED ( 6048 2430 ) FS ;
    - u_logic.cell_224 INVx1_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - u_logic.cell_225 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - u_logic.cell_226 NAND2x1_ASAP7_75t_R + PLACED ( 6696 2430 ) FS ;
    - u_logic.cell_227 SDFHx1_ASAP7_75t_R + PLACED ( 6912 2430 ) FS ;
    - u_logic.cell_228 AO21x1_ASAP7_75t_L + PLACED ( 7128 2430 ) FS ;
    - u_logic.cell_229 AND2x2_ASAP7_75t_R + PLACED ( 7344 2430 ) FS ;
    - u_logic.cell_230 OA21x2_ASAP7_75t_SL + PLACED ( 7560 2430 ) FS ;
    - u_logic.cell_231 XOR2x2_ASAP7_75t_R + PLACED ( 7776 2430 ) FS ;
    - u_logic.cell_232 INVx1_ASAP7_75t_R + PLACED ( 7992 2430 ) FS ;
    - u_logic.cell_233 BUFx2_ASAP7_75t_R + PLACED ( 8208 2430 ) FS ;
    - u_logic.cell_234 NAND2x1_ASAP7_75t_R + PLACED ( 8424 2430 ) FS ;
    - u_logic.cell_235 SDFHx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - u_logic.cell_236 AO21x1_ASAP7_75t_L + PLACED ( 8856 2430 ) FS ;
    - u_logic.cell_237 AND2x2_ASAP7_75t_R + PLACED ( 9072 2430 ) FS ;
    - u_logic.cell_238 OA21x2_ASAP7_75t_SL + PLACED ( 9288 2430 ) FS ;
    - u_memory.u_macro fakeram7_64x256 + FIXED ( 40000 20000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 1890 ) N ;
    - FILLER_0_3 DECAPx2_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) N ;
    - FILLER_0_5 DECAPx2_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - eco_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
    - FILLER_1_0 FILLERxp5_ASAP7_75t_R + PLACED ( 29946 5000 ) N ;
END COMPONENTS

END DESIGN
