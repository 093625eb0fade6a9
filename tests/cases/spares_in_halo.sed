s/^\( *- spare_0_invx2_1 INVx2_ASAP7_75t_R + PLACED\) ( [0-9]* [0-9]* )/\1 ( 10000 200070 )/
