# Lanes as cover macros, from the power grid on
#
# A lane lies inside its partition's bounding box by design, and the
# legalizer's overlap check knows only rectangles, so every detailed placement
# would fail on the eight lanes. Once the grid has reached their pins, the lane
# master is marked as a cover macro in this database, which that check leaves
# out. The LEF on disk keeps CLASS BLOCK, and the power grid must be built
# before this, because it skips cover macros.

set lane_master [[ord::get_db] findMaster ser_lane]
if {$lane_master eq "NULL"} {
    error "lane_cover: no ser_lane master in the database"
}
$lane_master setType COVER
