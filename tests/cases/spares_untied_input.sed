s/( spare_0_invx2_1 A ) //
