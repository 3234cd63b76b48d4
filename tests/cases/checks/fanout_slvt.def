# Register with 25 SLVT inverter loads
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 26 ;
    - hot_q DFFHQNx1_ASAP7_75t_R ;
    - load_0 INVx1_ASAP7_75t_SL ;
    - load_1 INVx1_ASAP7_75t_SL ;
    - load_2 INVx1_ASAP7_75t_SL ;
    - load_3 INVx1_ASAP7_75t_SL ;
    - load_4 INVx1_ASAP7_75t_SL ;
    - load_5 INVx1_ASAP7_75t_SL ;
    - load_6 INVx1_ASAP7_75t_SL ;
    - load_7 INVx1_ASAP7_75t_SL ;
    - load_8 INVx1_ASAP7_75t_SL ;
    - load_9 INVx1_ASAP7_75t_SL ;
    - load_10 INVx1_ASAP7_75t_SL ;
    - load_11 INVx1_ASAP7_75t_SL ;
    - load_12 INVx1_ASAP7_75t_SL ;
    - load_13 INVx1_ASAP7_75t_SL ;
    - load_14 INVx1_ASAP7_75t_SL ;
    - load_15 INVx1_ASAP7_75t_SL ;
    - load_16 INVx1_ASAP7_75t_SL ;
    - load_17 INVx1_ASAP7_75t_SL ;
    - load_18 INVx1_ASAP7_75t_SL ;
    - load_19 INVx1_ASAP7_75t_SL ;
    - load_20 INVx1_ASAP7_75t_SL ;
    - load_21 INVx1_ASAP7_75t_SL ;
    - load_22 INVx1_ASAP7_75t_SL ;
    - load_23 INVx1_ASAP7_75t_SL ;
    - load_24 INVx1_ASAP7_75t_SL ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( hot_q CLK ) + USE CLOCK ;
    - d ( PIN d ) ( hot_q D ) + USE SIGNAL ;
    - hot ( hot_q QN ) ( load_0 A ) ( load_1 A ) ( load_2 A ) ( load_3 A ) ( load_4 A ) ( load_5 A ) ( load_6 A ) ( load_7 A ) ( load_8 A ) ( load_9 A ) ( load_10 A ) ( load_11 A ) ( load_12 A ) ( load_13 A ) ( load_14 A ) ( load_15 A ) ( load_16 A ) ( load_17 A ) ( load_18 A ) ( load_19 A ) ( load_20 A ) ( load_21 A ) ( load_22 A ) ( load_23 A ) ( load_24 A ) + USE SIGNAL ;
END NETS
END DESIGN
