# Nine-stage pipeline under a lane FMA
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fma_deep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_lane.operand_a DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_1 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_2 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_3 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_4 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_5 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_6 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_7 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.stage_8 DFFHQNx1_ASAP7_75t_R ;
    - u_lane.u_fma.out_result DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_lane.operand_a CLK ) ( u_lane.u_fma.stage_1 CLK ) ( u_lane.u_fma.stage_2 CLK ) ( u_lane.u_fma.stage_3 CLK ) ( u_lane.u_fma.stage_4 CLK ) ( u_lane.u_fma.stage_5 CLK ) ( u_lane.u_fma.stage_6 CLK ) ( u_lane.u_fma.stage_7 CLK ) ( u_lane.u_fma.stage_8 CLK ) ( u_lane.u_fma.out_result CLK ) + USE CLOCK ;
    - a ( PIN a ) ( u_lane.operand_a D ) + USE SIGNAL ;
    - operand ( u_lane.operand_a QN ) ( u_lane.u_fma.stage_1 D ) + USE SIGNAL ;
    - stage_1 ( u_lane.u_fma.stage_1 QN ) ( u_lane.u_fma.stage_2 D ) + USE SIGNAL ;
    - stage_2 ( u_lane.u_fma.stage_2 QN ) ( u_lane.u_fma.stage_3 D ) + USE SIGNAL ;
    - stage_3 ( u_lane.u_fma.stage_3 QN ) ( u_lane.u_fma.stage_4 D ) + USE SIGNAL ;
    - stage_4 ( u_lane.u_fma.stage_4 QN ) ( u_lane.u_fma.stage_5 D ) + USE SIGNAL ;
    - stage_5 ( u_lane.u_fma.stage_5 QN ) ( u_lane.u_fma.stage_6 D ) + USE SIGNAL ;
    - stage_6 ( u_lane.u_fma.stage_6 QN ) ( u_lane.u_fma.stage_7 D ) + USE SIGNAL ;
    - stage_7 ( u_lane.u_fma.stage_7 QN ) ( u_lane.u_fma.stage_8 D ) + USE SIGNAL ;
    - stage_8 ( u_lane.u_fma.stage_8 QN ) ( u_lane.u_fma.out_result D ) + USE SIGNAL ;
    - y ( u_lane.u_fma.out_result QN ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
