# Flat timing of both levels for one mode and corner (FLAT_MODE, FLAT_CORNER): the kit's Liberty, both
# netlists, the top's SPEF and each shard copy's by read_spef -path, and the top's constraints. Read by
# the own check (flat_timing.tcl).
# The own check gives it the SPEFs of tools/join_spef.tcl, in which each net that reaches a shard pin
# is one network in the top's file. The timer looks a driver's parasitics up under its net's name at
# the top, so from the layouts' own SPEFs a copy's part of such a net, read under its name inside the
# copy, is never used, and the loads across the pin from the driver are missing from its network.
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

# Shift mode holds scan_en at 1, and so the clock gates' SE. An ICG's only rising CLK to GCLK arc is
# unconditional, and OpenSTA drops it once a conditional arc of the same pins (ENA + !ENA * SE) is
# known true, so every register behind a gate would be left without a clock, and out of the mean
# clock arrivals. While the SDC is read, a case value of 1 on scan_en is set on each pin that
# scan_en reaches through buffers instead, except the gates' SE: left free, a gate passes both edges
# of its clock, which is what it does with SE at 1, and the checks at its SE, which would time a
# scan_en that the mode holds still, are false paths.
set scan_en_loads {}
set gate_test_pins {}
set pending [list [sta::get_port_pin [get_ports scan_en]]]
while {[llength $pending]} {
  set iterator [[lindex $pending end] connected_pin_iterator]
  set pending [lrange $pending 0 end-1]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_load] || ![$pin is_leaf]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer]} {
      lappend pending [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[string match ICG* [get_name $master]] && [get_property $pin lib_pin_name] eq "SE"} {
      lappend gate_test_pins $pin
    } else {
      lappend scan_en_loads $pin
    }
  }
  $iterator finish
}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value pins} {
  if {$value eq "1" && $pins eq [get_ports scan_en]} {
    sdc_set_case_analysis 1 $::scan_en_loads
    set_false_path -to $::gate_test_pins
  } else {
    sdc_set_case_analysis $value $pins
  }
}
source $::env(FLAT_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal, because the netlists are given without a clock tree"
}
read_spef $::env(FLAT_TOP_SPEF)
