s/^\( *- u_page_b0_lo\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
