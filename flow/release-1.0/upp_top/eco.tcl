# ECO on the routed top: hold and setup misses, clock leaves with slow edges and a port register far
# from the mean clock arrival (eco_timing.tcl), and a denser grid above M7 with pads for bumps
# (eco_grid.tcl). Writes the edited database, 7_eco_edits.odb and .sdc, in ECO_RESULTS, which
# eco_route.tcl routes in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/upp_shard/eco_common.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_state "before"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

source flow/upp_top/eco_timing.tcl

# New cells are legalized with all others held. The wires of every net on a new or moved cell, and
# of every net whose pins changed, are routed again. check_placement is left out: it refuses the
# shards' row padding (DPL-0011).
legalize_new $block $before
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
    && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name]
    || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 874 "[dict size $touched] nets changed by the edits"
report_state "placed"

source flow/upp_top/eco_grid.tcl

global_route -end_incremental
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/7_eco_edits.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/7_eco_edits.sdc
