COMPONENTS 3 ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
