# Flat timing of both levels for one mode and corner (FLAT_MODE, FLAT_CORNER): the kit's Liberty, both
# netlists, the top's SPEF and each shard copy's by read_spef -path, and the top's constraints. Read by
# the own check (flat_timing.tcl) and by the top ECO's endpoint sessions (eco_endpoints.tcl).
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat timing, $mode mode, $corner corner"

# every input must be there; a missing one fails the run before anything is read
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_SHARD_NETLIST FLAT_TOP_SPEF FLAT_SHARD_SPEF FLAT_SDC FLAT_LIBERTY} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    lappend missing "$name (not set)"
    continue
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      lappend missing "$name $path"
    }
  }
}
if {[llength $missing]} {
  puts "FAIL $label: missing input: [join $missing {; }]"
  exit 1
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design upp_top

# each shard copy takes the shard's own parasitics
set shards [get_cells -filter "ref_name == upp_shard" *]
if {[llength $shards] != 8} {
  puts "FAIL $label: [llength $shards] upp_shard instances in the top netlist, 8 planned"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach shard $shards {
  read_spef -path [get_full_name $shard] $::env(FLAT_SHARD_SPEF)
}

# The top's constraints, with the SRAM derates that only flat timing needs. Their set_load comes after
# the parasitics, so the top's are read again for it to be timed. The shards' are read once, because
# OpenSTA 3.1 reading a SPEF a second time with -path gives that instance's paths wrong delays.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set flat_timing 1
set clock_tree_built [expr {![info exists ::env(FLAT_TREE)] || $::env(FLAT_TREE)}]
source $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal, because the netlists are given without a clock tree"
}
read_spef $::env(FLAT_TOP_SPEF)
report_parasitic_annotation
