VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
COMPONENTS 12 ;
    - hash_0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hash_1 NAND2xp5_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - hash_2 INVx2_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - hash_3 INVx2_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - decide_0 NAND2xp5_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - decide_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - decide_2 INVx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - decide_3 INVx2_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - decide_4 INVx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - decide_5 INVx2_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 1728 0 ) N ;
END COMPONENTS
END DESIGN
