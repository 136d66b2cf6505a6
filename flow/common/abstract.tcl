# LEF abstract of a routed level for the level above.
# Environment: INPUT (6_final.odb) and OUTPUT (.lef).

read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
