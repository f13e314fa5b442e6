# rast_part LEF abstract, every layer closed over the die
#
# The notch is opened again by abstract_lef.py, so its obstructions are
# dropped here and the abstract gets none there to begin with.

read_db $::env(PART_VIEW_DB)

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(PART_VIEW_LEF)
