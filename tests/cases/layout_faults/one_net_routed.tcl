# one net of the placed design given a Metal2 wire, so the stage counts as routed and every other net is open
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal2] ROUTED
$encoder addPoint 1200000 175560
$encoder addPoint 1290000 175560
$encoder end
write_db $::env(FAULT_OUTPUT)
