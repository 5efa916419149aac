source flow/upp_shard/route_layers.tcl

# Hold repair after the tree moves cells, and this stage routes every net afresh, so the tree is
# levelled again, in one round, on the placement and the routes that repair here reads.
set ::clock_level_overs {0}
source $::env(CLOCK_LEVEL_TCL)

# The stage's repair stops with EST-0104 (inconsistent parasitics state) on a design edited under
# global-route parasitics; placement parasitics clear that, as they do after the tree.
estimate_parasitics -placement
