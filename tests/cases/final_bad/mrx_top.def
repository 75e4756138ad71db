# ----------------------------------------------------------------------------
# mrx_top.def : top with wide lane channels and mostly SLVT cells
# ----------------------------------------------------------------------------
# Lanes are 20 um apart and six of the ten counted cells are SLVT. The SRAMs
# bring utilization to the target. The two rows bound the core area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 100000 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 FS DO 970 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 95850 N DO 970 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_lane0 mrx_lane + PLACED ( 1080 2160 ) N ;
    - u_lane1 mrx_lane + PLACED ( 1080 30160 ) N ;
    - u_lane2 mrx_lane + PLACED ( 1080 58160 ) N ;
    - u_lane3 mrx_lane + PLACED ( 1080 86160 ) N ;
    - u_coef_ram fakeram_256x64 + PLACED ( 33000 5400 ) N ;
    - u_channel_ram fakeram_256x128 + PLACED ( 14000 5400 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 864 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 864 95850 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_SL + PLACED ( 20000 1080 ) FS ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 21000 1080 ) FS ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 22000 1080 ) FS ;
    - slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 23000 1080 ) FS ;
    - slvt_2 NAND2x1_ASAP7_75t_SL + PLACED ( 24000 1080 ) FS ;
    - slvt_3 NOR2x1_ASAP7_75t_SL + PLACED ( 25000 1080 ) FS ;
    - slvt_4 AND2x2_ASAP7_75t_SL + PLACED ( 26000 1080 ) FS ;
    - slvt_5 SDFHx1_ASAP7_75t_SL + PLACED ( 27000 1080 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 30000 1080 ) FS ;
    - rvt_1 BUFx2_ASAP7_75t_R + PLACED ( 31000 1080 ) FS ;
    - rvt_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 95850 ) N ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 25000 95850 ) N ;
END COMPONENTS
END DESIGN
