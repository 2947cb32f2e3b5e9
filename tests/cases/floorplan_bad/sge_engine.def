# Partition layout with faults that check_floorplan.py must find
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4050 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 111 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u_chain0_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 270 ) N ;
- u_chain0_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 270 ) N ;
- u_chain0_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 270 ) N ;
- u_chain1_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 540 ) N ;
- u_chain1_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 540 ) N ;
- u_chain1_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 540 ) N ;
- u_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 4500 540 ) N ;
- u_chain2_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 810 ) N ;
- u_chain2_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 810 ) N ;
- u_chain2_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 810 ) N ;
- u_chain3_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 1080 ) N ;
- u_chain3_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 1080 ) N ;
- u_chain3_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 1080 ) N ;
- u_chain4_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 1350 ) N ;
- u_chain4_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 1350 ) N ;
- u_chain4_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 1350 ) N ;
- u_chain5_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 1620 ) N ;
- u_chain5_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 1620 ) N ;
- u_chain5_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 1620 ) N ;
- u_chain6_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 1890 ) N ;
- u_chain6_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 1890 ) N ;
- u_chain6_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 1890 ) N ;
- u_chain7_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 500 2160 ) N ;
- u_chain7_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1700 2160 ) N ;
- u_chain7_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 2900 2160 ) N ;
END COMPONENTS
PINS 26 ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 500 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 500 ) N ;
- scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 800 ) N ;
- scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 800 ) N ;
- scan_in[2] + NET scan_in_2 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 1100 ) N ;
- scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 1100 ) N ;
- scan_in[3] + NET scan_in_3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 1400 ) N ;
- scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 1400 ) N ;
- scan_in[4] + NET scan_in_4 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 1700 ) N ;
- scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 1700 ) N ;
- scan_in[5] + NET scan_in_5 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 2000 ) N ;
- scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 2000 ) N ;
- scan_in[6] + NET scan_in_6 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 2300 ) N ;
- scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 2300 ) N ;
- scan_in[7] + NET scan_in_7 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 2600 ) N ;
- scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 6000 2600 ) N ;
- dsp_data[0] + NET dsp_data_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -20 -20 ) ( 20 20 ) + PLACED ( 1000 0 ) N ;
- wra_data[0] + NET wra_data_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -20 -20 ) ( 20 20 ) + PLACED ( 4000 4050 ) N ;
- dsp_data[1] + NET dsp_data_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -20 -20 ) ( 20 20 ) + PLACED ( 1500 0 ) N ;
- wra_data[1] + NET wra_data_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -20 -20 ) ( 20 20 ) + PLACED ( 4500 4050 ) N ;
- dsp_data[2] + NET dsp_data_2 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -20 -20 ) ( 20 20 ) + PLACED ( 2000 0 ) N ;
- wra_data[2] + NET wra_data_2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -20 -20 ) ( 20 20 ) + PLACED ( 5000 4050 ) N ;
- dsp_data[3] + NET dsp_data_3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -20 -20 ) ( 20 20 ) + PLACED ( 2500 0 ) N ;
- wra_data[3] + NET wra_data_3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -20 -20 ) ( 20 20 ) + PLACED ( 5500 4050 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 0 6000 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -20 -20 ) ( 20 20 ) + PLACED ( 5000 4050 ) N ;
END PINS
NETS 21 ;
- scan_in_0 ( PIN scan_in[0] ) ( u_chain0_reg0 SI ) ;
- c0_0 ( u_chain0_reg0 QN ) ( u_chain0_reg1 SI ) ;
- c0_1 ( u_chain0_reg1 QN ) ( u_chain0_reg2 SI ) ;
- scan_out_0 ( u_chain0_reg2 QN ) ( PIN scan_out[0] ) ;
- scan_in_1 ( PIN scan_in[1] ) ( u_chain1_reg0 SI ) ;
- c1_0 ( u_chain1_reg0 QN ) ( u_lockup_1 D ) ;
- c1_0l ( u_lockup_1 Q ) ( u_chain1_reg1 SI ) ;
- c1_1 ( u_chain1_reg1 QN ) ( u_chain1_reg2 SI ) ;
- scan_out_1 ( u_chain1_reg2 QN ) ( PIN scan_out[1] ) ;
- scan_in_2 ( PIN scan_in[2] ) ( u_chain2_reg0 SI ) ;
- scan_out_2 ( PIN scan_out[2] ) ;
- scan_in_3 ( PIN scan_in[3] ) ( u_chain3_reg0 SI ) ;
- scan_out_3 ( PIN scan_out[3] ) ;
- scan_in_4 ( PIN scan_in[4] ) ( u_chain4_reg0 SI ) ;
- scan_out_4 ( PIN scan_out[4] ) ;
- scan_in_5 ( PIN scan_in[5] ) ( u_chain5_reg0 SI ) ;
- scan_out_5 ( PIN scan_out[5] ) ;
- scan_in_6 ( PIN scan_in[6] ) ( u_chain6_reg0 SI ) ;
- scan_out_6 ( PIN scan_out[6] ) ;
- scan_in_7 ( PIN scan_in[7] ) ( u_chain7_reg0 SI ) ;
- scan_out_7 ( PIN scan_out[7] ) ;
END NETS
END DESIGN
