# ECO on the routed top: hold and setup misses, clock leaves with slow edges and a port register far
# from the mean clock arrival (eco_timing.tcl), and a denser grid above M7 with pads for bumps
# (eco_grid.tcl). Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's
# final report and GDS steps run.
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
utl::info FLW 874 "[dict size $touched] nets routed again"
report_state "placed"

source flow/upp_top/eco_grid.tcl

global_route -end_incremental
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/7_eco_edits.odb

# The router can stop on a pin without an access point (DRT-1231), on a cell that the ECO did not
# touch (top_r07_eco, after 1 h 40 min). The pin's name is read from this run's log; the wires of its
# cell's nets are destroyed and the router runs again.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set channel [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
    error $message
  }
  set pin [lindex $pins end]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "$message: no instance for $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 875 "$pin has no access point: the wires of [$inst getName]'s nets destroyed, routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
