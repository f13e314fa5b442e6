# rast_top LEF abstract

read_db $::env(TOP_VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_LEF)
