# Turn bank 3 by 90 degrees, which puts its Metal4 supply pins along the Metal5 straps
set bank [[ord::get_db_block] findInst u_nbr_store.u_bank3.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
