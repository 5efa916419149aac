# Before global routing: the clock nets' layers (clock_layers.tcl), then M3 closed in the north
# channels, so that the north port nets run down them on M5 and M7.
#
# A north pin stands above a channel or a shard, and its net runs about 145 um down to its port
# buffer at the spine's edge, since the channels hold no rows. In r15's top the global route put 76
# of the 247 north nets on M3 for that run, the thinnest vertical layer, and sign-off read 374.2 ps
# (reg_wdata[15], input331/A) and 370.5 ps (evt_data[41], input90/A) at SS against the 320 ps limit
# on two of them (top_r15_route). A channel of 9.72 um holds about 200 M5 and 150 M7 tracks; the
# busiest carries 140 north nets. On r15's tree database the global route then put 900 um of the
# north nets' vertical wire on M3 against 11,178 um, with no overflow (build/test_m3).
source flow/common/clock_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_uy [[$block getDieArea] yMax]

# the north row's shards, west to east
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upp_shard"} {
    continue
  }
  set box [$inst getBBox]
  lappend north [list [$box xMin] [$box xMax] [$box yMin]]
}
set north_row_ly [tcl::mathfunc::max {*}[lmap item $north {lindex $item 2}]]
set north [lsort -integer -index 0 [lsearch -all -inline -index 2 $north $north_row_ly]]
if {[llength $north] != 4} {
  utl::error FLW 903 "found [llength $north] shards in the north row, expected 4"
}

# The region reaches 1 um into the shards on either side, where M3 is closed anyway: a first try
# that ended at the shards' edges left 4 nets on M3 in the gcells that straddle those edges (r15's
# tree database, build/test_m3).
set reach 1.0
foreach west [lrange $north 0 end-1] east [lrange $north 1 end] {
  set lx [expr {[lindex $west 1] / double($dbu)}]
  set ux [expr {[lindex $east 0] / double($dbu)}]
  set ly [expr {$north_row_ly / double($dbu)}]
  set uy [expr {$die_uy / double($dbu)}]
  set_global_routing_region_adjustment [list [expr {$lx - $reach}] $ly [expr {$ux + $reach}] $uy] -layer M3 \
    -adjustment 1.0
  utl::info FLW 904 "M3 closed in the north channel [format {%.2f to %.2f um, y %.2f to %.2f um} $lx $ux $ly $uy]"
}
