VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - clock_core BUFx4_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - clock_adc BUFx4_ASAP7_75t_SL + PLACED ( 918 540 ) N ;
    - gate_taps ICGx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - scan_enable BUFx2_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - reset_hold OR2x2_ASAP7_75t_R + PLACED ( 2538 540 ) N ;
    - chain0_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - chain0_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 4212 540 ) N ;
    - chain0_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - chain1_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - chain1_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - chain1_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) FS ;
    - scan_out_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - chain2_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 810 1080 ) N ;
    - chain2_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - chain2_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - chain3_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - chain3_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1350 ) FS ;
    - chain3_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - scan_out_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 4590 1350 ) FS ;
    - chain4_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - chain4_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - chain4_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - chain5_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 4590 1620 ) N ;
    - chain5_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - chain5_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1890 ) FS ;
    - scan_out_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - chain6_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1890 ) FS ;
    - chain6_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - chain6_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2160 ) N ;
    - chain7_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - chain7_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 4590 2160 ) N ;
    - chain7_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
    - scan_out_buffer7 BUFx2_ASAP7_75t_R + PLACED ( 1890 2430 ) FS ;
    - smp_data0_driver BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - smp_data1_driver BUFx2_ASAP7_75t_SL + PLACED ( 2430 2430 ) FS ;
    - smp_valid_driver INVx1_ASAP7_75t_SL + PLACED ( 2700 2430 ) FS ;
    - sts_running_driver BUFx2_ASAP7_75t_R + PLACED ( 2862 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5832 3510 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5724 3510 ) FS ;
END COMPONENTS
PINS 34 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 600 ) N ;
    - adc_rst_n + NET adc_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 1380 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 2160 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 2940 ) N ;
    - coef_taps[0] + NET coef_taps[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 300 ) N ;
    - coef_load + NET coef_load + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 672 ) N ;
    - trim_gain[0] + NET trim_gain[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 1044 ) N ;
    - trim_load + NET trim_load + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 1416 ) N ;
    - ctl_nco_step[0] + NET ctl_nco_step[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 1788 ) N ;
    - ctl_clear + NET ctl_clear + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 2160 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 2532 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 2904 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 3276 ) N ;
    - sts_running + NET sts_running + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 6480 3648 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 200 4320 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 504 4320 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 808 4320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 1112 4320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 1416 4320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 1720 4320 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 2024 4320 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 2328 4320 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 2632 4320 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 2936 4320 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 3240 4320 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 3544 4320 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 3848 4320 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 4152 4320 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 4456 4320 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 4760 4320 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 5064 4320 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 5368 4320 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 5672 4320 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 5976 4320 ) N ;
END PINS
NETS 59 ;
    - adc_clk ( PIN adc_clk ) ( clock_adc A ) + USE SIGNAL ;
    - adc_rst_n ( PIN adc_rst_n ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) ( chain7_reg0 D ) + USE SIGNAL ;
    - adc_data[1] ( PIN adc_data[1] ) + USE SIGNAL ;
    - coef_taps[0] ( PIN coef_taps[0] ) ( chain1_reg0 D ) + USE SIGNAL ;
    - coef_load ( PIN coef_load ) ( gate_taps ENA ) + USE SIGNAL ;
    - trim_gain[0] ( PIN trim_gain[0] ) ( chain3_reg0 D ) + USE SIGNAL ;
    - trim_load ( PIN trim_load ) ( chain4_reg0 D ) + USE SIGNAL ;
    - ctl_nco_step[0] ( PIN ctl_nco_step[0] ) ( chain5_reg0 D ) + USE SIGNAL ;
    - ctl_clear ( PIN ctl_clear ) ( chain6_reg0 D ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) ( smp_data0_driver Y ) + USE SIGNAL ;
    - smp_data[1] ( PIN smp_data[1] ) ( smp_data1_driver Y ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( smp_valid_driver Y ) + USE SIGNAL ;
    - sts_running ( PIN sts_running ) ( sts_running_driver Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clock_core A ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( reset_hold A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( reset_hold B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg0 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg0 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg0 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_reg0 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_reg0 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_reg0 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_reg0 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer1 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer3 Y ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer5 Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_buffer7 Y ) + USE SIGNAL ;
    - core_tree ( clock_core Y ) ( gate_taps CLK ) ( chain0_reg0 CLK ) ( chain0_reg1 CLK ) ( chain0_reg2 CLK ) ( chain2_reg0 CLK ) ( chain2_reg1 CLK ) ( chain2_reg2 CLK ) ( chain3_reg0 CLK ) ( chain3_reg1 CLK ) ( chain3_reg2 CLK ) ( chain4_reg0 CLK ) ( chain4_reg1 CLK ) ( chain4_reg2 CLK ) ( chain5_reg0 CLK ) ( chain5_reg1 CLK ) ( chain5_reg2 CLK ) ( chain6_reg0 CLK ) ( chain6_reg1 CLK ) ( chain6_reg2 CLK ) + USE SIGNAL ;
    - adc_tree ( clock_adc Y ) ( chain7_reg0 CLK ) ( chain7_reg1 CLK ) ( chain7_reg2 CLK ) + USE SIGNAL ;
    - scan_en_tree ( gate_taps SE ) ( scan_enable Y ) ( chain0_reg0 SE ) ( chain0_reg1 SE ) ( chain0_reg2 SE ) ( chain1_reg0 SE ) ( chain1_reg1 SE ) ( chain1_reg2 SE ) ( chain2_reg0 SE ) ( chain2_reg1 SE ) ( chain2_reg2 SE ) ( chain3_reg0 SE ) ( chain3_reg1 SE ) ( chain3_reg2 SE ) ( chain4_reg0 SE ) ( chain4_reg1 SE ) ( chain4_reg2 SE ) ( chain5_reg0 SE ) ( chain5_reg1 SE ) ( chain5_reg2 SE ) ( chain6_reg0 SE ) ( chain6_reg1 SE ) ( chain6_reg2 SE ) ( chain7_reg0 SE ) ( chain7_reg1 SE ) ( chain7_reg2 SE ) + USE SIGNAL ;
    - gated_clk ( gate_taps GCLK ) ( chain1_reg0 CLK ) ( chain1_reg1 CLK ) ( chain1_reg2 CLK ) + USE SIGNAL ;
    - reset_held ( reset_hold Y ) ( chain2_reg0 D ) + USE SIGNAL ;
    - q7_2 ( chain0_reg0 D ) ( chain7_reg2 QN ) ( scan_out_buffer7 A ) + USE SIGNAL ;
    - q0_0 ( chain0_reg0 QN ) ( chain0_reg1 SI ) ( chain0_reg1 D ) + USE SIGNAL ;
    - q0_1 ( chain0_reg1 QN ) ( chain0_reg2 SI ) ( chain0_reg2 D ) + USE SIGNAL ;
    - scan_out[0] ( chain0_reg2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - q1_0 ( chain1_reg0 QN ) ( chain1_reg1 SI ) ( chain1_reg1 D ) + USE SIGNAL ;
    - q1_1 ( chain1_reg1 QN ) ( chain1_reg2 SI ) ( chain1_reg2 D ) + USE SIGNAL ;
    - q1_2 ( chain1_reg2 QN ) ( scan_out_buffer1 A ) + USE SIGNAL ;
    - q2_0 ( chain2_reg0 QN ) ( chain2_reg1 SI ) ( chain2_reg1 D ) + USE SIGNAL ;
    - q2_1 ( chain2_reg1 QN ) ( chain2_reg2 SI ) ( chain2_reg2 D ) + USE SIGNAL ;
    - scan_out[2] ( chain2_reg2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - q3_0 ( chain3_reg0 QN ) ( chain3_reg1 SI ) ( chain3_reg1 D ) + USE SIGNAL ;
    - q3_1 ( chain3_reg1 QN ) ( chain3_reg2 SI ) ( chain3_reg2 D ) + USE SIGNAL ;
    - q3_2 ( chain3_reg2 QN ) ( scan_out_buffer3 A ) ( smp_data0_driver A ) + USE SIGNAL ;
    - q4_0 ( chain4_reg0 QN ) ( chain4_reg1 SI ) ( chain4_reg1 D ) + USE SIGNAL ;
    - q4_1 ( chain4_reg1 QN ) ( chain4_reg2 SI ) ( chain4_reg2 D ) + USE SIGNAL ;
    - scan_out[4] ( chain4_reg2 QN ) ( PIN scan_out[4] ) ( smp_data1_driver A ) + USE SIGNAL ;
    - q5_0 ( chain5_reg0 QN ) ( chain5_reg1 SI ) ( chain5_reg1 D ) + USE SIGNAL ;
    - q5_1 ( chain5_reg1 QN ) ( chain5_reg2 SI ) ( chain5_reg2 D ) + USE SIGNAL ;
    - q5_2 ( chain5_reg2 QN ) ( scan_out_buffer5 A ) ( smp_valid_driver A ) + USE SIGNAL ;
    - q6_0 ( chain6_reg0 QN ) ( chain6_reg1 SI ) ( chain6_reg1 D ) + USE SIGNAL ;
    - q6_1 ( chain6_reg1 QN ) ( chain6_reg2 SI ) ( chain6_reg2 D ) + USE SIGNAL ;
    - scan_out[6] ( chain6_reg2 QN ) ( PIN scan_out[6] ) ( sts_running_driver A ) + USE SIGNAL ;
    - q7_0 ( chain7_reg0 QN ) ( chain7_reg1 SI ) ( chain7_reg1 D ) + USE SIGNAL ;
    - q7_1 ( chain7_reg1 QN ) ( chain7_reg2 SI ) ( chain7_reg2 D ) + USE SIGNAL ;
END NETS
END DESIGN
