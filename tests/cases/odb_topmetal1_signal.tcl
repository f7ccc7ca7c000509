# Signal wire on TopMetal1
set block [ord::get_db_block]
set net [[$block findBTerm pix_in_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 600000
$encoder addPoint 200000 600000
$encoder end
puts "damage: [$net getName] gets a wire on TopMetal1"
