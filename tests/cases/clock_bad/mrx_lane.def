# ----------------------------------------------------------------------------
# mrx_lane.def : clock trees with a bare clock and an unbalanced branch
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40176 30240 ) ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 19980 12 ) N ;
    - clk_lane + NET clk_lane + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 12 15120 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 12 5400 ) N ;
END PINS
COMPONENTS 20 ;
    - core_root BUFx4_ASAP7_75t_R + PLACED ( 19980 2160 ) N ;
    - core_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 9990 10800 ) N ;
    - core_leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 30024 10800 ) N ;
    - core_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 7992 12150 ) N ;
    - core_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 12150 ) N ;
    - core_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7992 12690 ) N ;
    - core_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 12690 ) N ;
    - core_reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 28026 12150 ) N ;
    - core_reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 30186 12150 ) N ;
    - core_chain_0 BUFx2_ASAP7_75t_R + PLACED ( 32022 14040 ) N ;
    - core_chain_1 BUFx2_ASAP7_75t_R + PLACED ( 34992 18900 ) N ;
    - core_chain_2 BUFx2_ASAP7_75t_R + PLACED ( 36990 23760 ) N ;
    - core_chain_3 BUFx2_ASAP7_75t_R + PLACED ( 30024 27000 ) N ;
    - core_chain_4 BUFx2_ASAP7_75t_R + PLACED ( 19980 27000 ) N ;
    - core_chain_5 BUFx2_ASAP7_75t_R + PLACED ( 9990 27000 ) N ;
    - core_reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 27000 ) N ;
    - lane_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3996 15120 ) N ;
    - lane_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6156 15120 ) N ;
    - lane_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 8316 15120 ) N ;
    - lane_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10476 15120 ) N ;
END COMPONENTS
NETS 12 ;
    - clk_core ( PIN clk_core ) ( core_root A ) + USE CLOCK ;
    - core_root_out ( core_root Y ) ( core_leaf_0 A ) ( core_leaf_1 A ) + USE CLOCK ;
    - core_leaf_0_out ( core_leaf_0 Y ) ( core_reg_0 CLK ) ( core_reg_1 CLK ) ( core_reg_2 CLK ) ( core_reg_3 CLK ) + USE CLOCK ;
    - core_leaf_1_out ( core_leaf_1 Y ) ( core_reg_4 CLK ) ( core_reg_5 CLK ) ( core_chain_0 A ) + USE CLOCK ;
    - core_chain_0_out ( core_chain_0 Y ) ( core_chain_1 A ) + USE CLOCK ;
    - core_chain_1_out ( core_chain_1 Y ) ( core_chain_2 A ) + USE CLOCK ;
    - core_chain_2_out ( core_chain_2 Y ) ( core_chain_3 A ) + USE CLOCK ;
    - core_chain_3_out ( core_chain_3 Y ) ( core_chain_4 A ) + USE CLOCK ;
    - core_chain_4_out ( core_chain_4 Y ) ( core_chain_5 A ) + USE CLOCK ;
    - core_chain_5_out ( core_chain_5 Y ) ( core_reg_6 CLK ) + USE CLOCK ;
    - clk_lane ( PIN clk_lane ) ( lane_reg_0 CLK ) ( lane_reg_1 CLK ) ( lane_reg_2 CLK ) ( lane_reg_3 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( core_reg_0 D ) ( core_reg_1 D ) ( core_reg_2 D ) ( core_reg_3 D ) ( core_reg_4 D ) ( core_reg_5 D ) ( core_reg_6 D ) ( lane_reg_0 D ) ( lane_reg_1 D ) ( lane_reg_2 D ) ( lane_reg_3 D ) + USE SIGNAL ;
END NETS
END DESIGN
