VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - nand_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - nand_1 NAND2xp33_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL
      + PLACED ( 6000 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
