/^ *- spare_0_xor2x1_14 /d
