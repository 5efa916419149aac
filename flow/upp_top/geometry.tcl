# The top's geometry from its core and the shard's size: columns, channels and spine. Read by the
# floorplan (floorplan.tcl) and the pin plan (pin_plan.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# four columns of shards with three channels between them, and the spine between the two rows
set shard_master [[ord::get_db] findMaster upp_shard]
set shard_width [expr {[$shard_master getWidth] / double($dbu)}]
set shard_height [expr {[$shard_master getHeight] / double($dbu)}]
set columns 4
set channel [expr {($core_ux - $core_lx - $columns * $shard_width) / ($columns - 1)}]
set spine_ly [expr {$core_ly + $shard_height}]
set spine_uy [expr {$core_uy - $shard_height}]
set spine_cx [expr {($core_lx + $core_ux) / 2.0}]
set spine_cy [expr {($spine_ly + $spine_uy) / 2.0}]
