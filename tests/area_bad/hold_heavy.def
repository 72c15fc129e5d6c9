VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 22680 ) ;
COMPONENTS 20 ;
    - state_reg[0] sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - state_reg[1] sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - state_reg[2] sg13g2_dfrbpq_1 + PLACED ( 25920 0 ) N ;
    - state_reg[3] sg13g2_dfrbpq_1 + PLACED ( 38880 0 ) N ;
    - count_reg[0] sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - count_reg[1] sg13g2_dfrbpq_1 + PLACED ( 12960 3780 ) FS ;
    - count_reg[2] sg13g2_dfrbpq_1 + PLACED ( 25920 3780 ) FS ;
    - count_reg[3] sg13g2_dfrbpq_1 + PLACED ( 38880 3780 ) FS ;
    - next_state0 sg13g2_nand2_1 + PLACED ( 0 7560 ) N ;
    - next_state1 sg13g2_nand2_1 + PLACED ( 1920 7560 ) N ;
    - next_state2 sg13g2_nand2_1 + PLACED ( 3840 7560 ) N ;
    - next_state3 sg13g2_nand2_1 + PLACED ( 5760 7560 ) N ;
    - holdover sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - hold7 sg13g2_buf_1 + PLACED ( 9600 7560 ) N ;
    - u_count/hold8 sg13g2_buf_1 + PLACED ( 11520 7560 ) N ;
    - u_count/hold9 sg13g2_dlygate4sd3_1 + PLACED ( 13440 7560 ) N ;
    - u_count/hold10 sg13g2_dlygate4sd3_1 + PLACED ( 17760 7560 ) N ;
    - input3 sg13g2_dlygate4sd3_1 + PLACED ( 22080 7560 ) N ;
    - input4 sg13g2_dlygate4sd3_1 + PLACED ( 26400 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 30720 7560 ) N ;
END COMPONENTS
END DESIGN
