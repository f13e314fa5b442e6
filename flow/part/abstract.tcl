# rast_part LEF abstract

read_db $::env(PART_VIEW_DB)

# Every layer is closed over the die, and abstract_lef.py opens the notch
# again. The notch obstructions are dropped here, so that the abstract gets
# none there to begin with.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(PART_VIEW_LEF)
