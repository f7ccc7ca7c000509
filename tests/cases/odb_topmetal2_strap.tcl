# Add a VDD strap on TopMetal2, which the chip keeps for itself
set net [[ord::get_db_block] findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 400000 110000 STRIPE
