# The shard's sign-off timing view for one corner (VIEW_CORNER): the view that write_timing_model wrote
# (VIEW_IN), with each input pin's setup and hold constraints raised by what the on-chip derates cost
# that pin inside the shard. write_timing_model leaves the derates out: lkp_data[18]'s setup reads
# 13.7 ps in the slow view, and 44 ps on the derated path inside the shard, so the top's sign-off read
# paths into the shards about 30 ps better than flat timing of both levels.
#
# Each pin's margin is the worst slack of the paths from it without derates less that with the
# constraints' derates, in a session loaded as the view's was (flow/common/abstract.tcl) but with the
# input delays taken from the clock's ideal edge. Only constraint
# arcs change; the top derates the view's delay arcs, as every other cell's.
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $corner
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach name {VIEW_DB VIEW_SDC VIEW_IN VIEW_OUT} {
  if {![info exists ::env($name)] || ($name ne "VIEW_OUT" && ![file readable $::env($name)])} {
    puts "Error: view margins: $name missing"
    exit 1
  }
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set spef [file rootname $::env(VIEW_DB)].spef
if {![file readable $spef]} {
  puts "Error: view margins: no parasitics $spef"
  exit 1
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# The constraints give each input's delay from a register inside the shard at the clock's mean
# arrival (-reference_pin), and the derates reach that register's clock path too; at the top the
# launching register is the top's own, timed there. So the margins are taken with every input's delay
# from the clock's ideal edge, and only the paths inside the shard from the pin count (with the
# reference, scan_in[0]'s hold margin read 36.7 ps, of which 17 ps were the reference's clock path).
unset_input_delay [all_inputs -no_clocks]
set_input_delay -clock core_clk 0 [all_inputs -no_clocks]

# worst setup and hold slack of the paths from each input, in ps
proc worst_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set row {}
    foreach side {max min} {
      set paths [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      lappend row [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}
set derated [worst_slacks]
unset_timing_derate
set plain [worst_slacks]

set margins [dict create]
file mkdir [file dirname $::env(VIEW_OUT)]
set report [open $::env(VIEW_OUT).margins w]
puts $report "# pin\tsetup margin ps\thold margin ps (worst slack without derates less that with them)"
dict for {pin row} $derated {
  lassign $row setup_derated hold_derated
  lassign [dict get $plain $pin] setup_plain hold_plain
  set setup 0.0
  set hold 0.0
  if {$setup_derated ne "none" && $setup_plain ne "none"} {
    set setup [expr {max(0.0, $setup_plain - $setup_derated)}]
  }
  if {$hold_derated ne "none" && $hold_plain ne "none"} {
    set hold [expr {max(0.0, $hold_plain - $hold_derated)}]
  }
  dict set margins $pin [list $setup $hold]
  puts $report "$pin\t[format %.2f $setup]\t[format %.2f $hold]"
}
close $report

# Raise the constraint values of each pin's setup and hold arcs. The view is written by OpenSTA with
# scalar constraint tables; any other values line inside a constraint stops the script.
set in [open $::env(VIEW_IN)]
set lines [split [read $in] \n]
close $in
set out {}
set pin ""
set kind ""
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^"\)]+)"?\)} $line -> name]} {
    set pin $name
    set kind ""
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling)} $line -> check]} {
    set kind $check
  } elseif {[regexp {^\s*timing_type} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);$} $line -> indent value]} {
    if {![dict exists $margins $pin]} {
      puts "Error: view margins: constraint on $pin, which is no input"
      exit 1
    }
    lassign [dict get $margins $pin] setup hold
    set add [expr {$kind eq "setup" ? $setup : $hold}]
    set line "${indent}values(\"[format %.5f [expr {$value + $add}]]\");"
    incr changed
  } elseif {$kind ne "" && [regexp {values\(} $line]} {
    puts "Error: view margins: unread constraint values on $pin: $line"
    exit 1
  }
  lappend out $line
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join $out \n]
close $file
set worst_setup [tcl::mathfunc::max {*}[lmap row [dict values $margins] { lindex $row 0 }]]
set worst_hold [tcl::mathfunc::max {*}[lmap row [dict values $margins] { lindex $row 1 }]]
puts "view margins $corner: $changed constraint values raised on [dict size $margins] inputs, largest setup\
  [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
