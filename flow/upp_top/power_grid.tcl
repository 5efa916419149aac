# Bump pins on the straps of pdn.tcl, then the grid above M7 that they feed: straps and rows on M9 and
# M8 from the bumps, M7 pads at each shard's pin centres and full V6 arrays. The scripts keep their
# state in global variables, and the flow sources its hooks inside a proc.
foreach script $::env(GRID_SCRIPTS) {
  uplevel #0 [list source $script]
}
