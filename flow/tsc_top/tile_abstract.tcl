# Abstract of the tile outline for the top's floorplan

read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
