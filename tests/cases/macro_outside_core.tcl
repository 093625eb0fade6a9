set link [[ord::get_db_block] findInst u_link.u_macro]
$link setPlacementStatus PLACED
$link setLocation 0 0
$link setPlacementStatus FIRM
