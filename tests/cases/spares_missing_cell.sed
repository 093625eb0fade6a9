/^ *- spare_0_xor2x1_[0-9]* /d
