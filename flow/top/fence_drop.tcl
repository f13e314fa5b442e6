# rast_top fence removal after legal placement

# Members inside their fences
set block [ord::get_db_block]
set outside 0
set members 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            set inside 0
            foreach box $boxes {
                if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                    [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
}
if {$members == 0} {
    error "fence_drop: the design has no fences"
}
if {$outside > 0} {
    error "fence_drop: $outside of $members fenced cells lie outside their fence"
}

# Fence removal
# The legalizer keeps every cell that belongs to no fence out of all fences,
# so a clock or repair buffer added later would land outside them, up to
# 190 um from its net. Once the placement is legal the fences have done their
# part.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "fence_drop: $members fenced cells inside their fences, fences removed"
