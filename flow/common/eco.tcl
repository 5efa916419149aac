# A level's closing ECO on its routed database: first the threshold-voltage swaps that eco_swaps.tcl
# decided, which need no routing; then, with ECO_EDITS=all, hold buffers added where sign-off's timing
# would miss hold, the flow's hold buffers taken out of paths where it would miss setup, the drivers
# of pins near their transition limit sized up one step, port nets near it routed again with their
# long run on M7 or M6, apart from the other wires there, the buffers on port nets near it sized down,
# clock buffers added beside register clock pins over the clock slew limit, and the changed nets
# routed again. Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's
# final report and GDS steps run. The level's routing layers come from ECO_LAYERS_TCL.
#
# make signoff runs the partition's swaps alone (ECO_EDITS=swaps) and the top's edits too
# (ECO_EDITS=all). The router's own ECO mode stopped on r17's partition, 7 min into its first pass,
# with DRT-1231 on a pin that no edit touched, as it had on release 1.0's top, so the changed nets are
# routed with every other net held (eco_route.tcl, runs/r18_signoff.rst).
#
# The decisions come from the routed layout's extracted parasitics, timed one corner at a time as
# sign-off times it (eco_slacks.tcl, ECO_SLACKS_SLOW and ECO_SLACKS_FAST), since the flow's
# global-route estimate parts from the extraction on the top's long wires by tens of picoseconds:
# on r15's top the flow read +16.4 ps of hold on evt_data[69] at SS and sign-off -21.7 ps
# (top_r15_route). On r15's routed top these sessions read the figures of its sign-off run to the
# tenth of a picosecond: hold -21.73 ps at SS and -18.99 ps at FF on u_event.arrival_data[69], setup
# +14.89 ps on u_event.arrival_data[105] (build/eco_test). A hold buffer goes in at the endpoint's
# pin, beside the flop, so the paths before it keep their wires and each buffer adds the delay that
# the flow's hold buffers have at each corner. Every change keeps the other check's slack above its
# target at both corners, or is not made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The threshold-voltage swaps that the timing sessions decided (eco_swaps.tcl, ECO_SWAPS): each cell
# takes a twin of the same footprint and pins, so the wires stay as routed.
set swapped 0
set file [open $::env(ECO_SWAPS)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    swap {
      lassign $fields - name master_name reason
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 919 "swap of $name to $master_name: not found"
      }
      set old [$inst getMaster]
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        utl::error FLW 919 "swap of $name to $master_name: [$old getName] has another footprint"
      }
      $inst swapMaster $master
      incr swapped
    }
    "" {}
    default {
      if {![string match "#*" $line]} {
        utl::error FLW 919 "unread line in $::env(ECO_SWAPS): $line"
      }
    }
  }
}
close $file
utl::info FLW 929 "$swapped cells swapped to another threshold voltage"

# The edits that need the router (eco_edits.tcl) run with ECO_EDITS=all; with ECO_EDITS=swaps the
# swapped layout is the variant's.
file mkdir $::env(ECO_RESULTS)
if {$::env(ECO_EDITS) eq "all"} {
  source flow/common/eco_edits.tcl
} elseif {$::env(ECO_EDITS) ne "swaps"} {
  utl::error FLW 919 "ECO_EDITS is $::env(ECO_EDITS), neither swaps nor all"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
