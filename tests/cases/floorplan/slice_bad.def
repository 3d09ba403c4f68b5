# Slice floorplan with one memory turned R90, a query port on the south edge, a forked scan chain and a spare cluster
# without its buffer, with a flop's output on a net and 1 um from the south edge, for the floorplan check's self-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attnpool_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1997 BY 1 STEP 54 0 ;
ROW ROW_0A asap7sc7p5t 1080 1350 FS DO 1997 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 298650 N DO 1997 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_result.memory_high fakeram7_64x256 + FIXED ( 14688 250560 ) FN ;
- u_result.memory_low fakeram7_64x256 + FIXED ( 61978 250560 ) N ;
- u_query.memory_high fakeram7_64x256 + FIXED ( 14688 203040 ) FN ;
- u_query.memory_low fakeram7_64x256 + FIXED ( 61978 156000 ) W ;
- u_lanes.acc_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 40230 ) N ;
- u_lanes.acc_1 SDFHx1_ASAP7_75t_R + PLACED ( 30024 40230 ) N ;
- u_lanes.acc_2 SDFHx1_ASAP7_75t_R + PLACED ( 40014 80190 ) FS ;
- u_lanes.acc_3 SDFHx1_ASAP7_75t_R + PLACED ( 50004 80190 ) FS ;
- spare_0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 30024 1080 ) N ;
- spare_0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 30186 1080 ) N ;
- spare_0_and2 AND2x2_ASAP7_75t_R + FIXED ( 30510 1080 ) N ;
- spare_0_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 30834 1080 ) N ;
- spare_0_inv0 INVx2_ASAP7_75t_R + FIXED ( 31374 1080 ) N ;
- spare_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 31590 1080 ) N ;
- spare_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 30024 1350 ) FS ;
- spare_0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 30186 1350 ) FS ;
- spare_0_or2 OR2x2_ASAP7_75t_R + FIXED ( 30510 1350 ) FS ;
- spare_0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 30834 1350 ) FS ;
- spare_0_inv1 INVx2_ASAP7_75t_R + FIXED ( 31482 1350 ) FS ;
- spare_0_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 31698 1350 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 50012 200 ) N ;
- q_valid + NET q_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 52028 200 ) N ;
- r_read + NET r_read + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 52028 299800 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 10028 200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 12044 200 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 60044 200 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 62012 200 ) N ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT + PARTIAL 50 RECT ( 49938 203040 ) ( 59978 297360 ) ;
END BLOCKAGES
NETS 8 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_lanes.acc_0 SI ) + USE SIGNAL ;
- u_lanes.acc_0_scan ( u_lanes.acc_0 QN ) ( u_lanes.acc_1 SI ) + USE SIGNAL ;
- u_lanes.acc_1_scan ( u_lanes.acc_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_lanes.acc_2 SI ) + USE SIGNAL ;
- u_lanes.acc_2_scan ( u_lanes.acc_2 QN ) ( u_lanes.acc_3 SI ) ( PIN scan_out[1] ) + USE SIGNAL ;
- spare_0_one ( spare_0_tiehi H ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_and2 A ) ( spare_0_and2 B ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B2 ) + USE SIGNAL ;
- spare_0_zero ( spare_0_tielo L ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 B1 ) ( spare_0_inv0 A ) ( spare_0_dff0 D ) ( spare_0_dff0 CLK ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_or2 A ) ( spare_0_or2 B ) ( spare_0_xor2 A ) ( spare_0_inv1 A ) ( spare_0_dff1 D ) ( spare_0_dff1 CLK ) + USE SIGNAL ;
- spare_0_state ( spare_0_dff0 QN ) ( spare_0_xor2 B ) + USE SIGNAL ;
END NETS
END DESIGN
