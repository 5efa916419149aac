source [file join [file dirname [info script]] load_timing.tcl]

# The shard is built with its inputs arriving, and its outputs required, a budget away from the mean
# clock arrival at its own registers. At the top that arrival is the clock at the shard's pin plus the
# shard's own insertion delay. The setup uncertainty is the requirements' figure for core_clk.
# CHECK_BUDGETS lists direction, pin pattern and budget in ps, and a pin takes the first entry that
# matches. Each shard and direction reports the pin with the least margin.
set budgets $::env(CHECK_BUDGETS)
set uncertainty 30.0
set shard_insertion [expr {$clock_tree_built ? [string trim $::env(CHECK_SHARD_INSERTION)] : 0.0}]
set period [get_property [get_clocks core_clk] period]

# Functional pins in func mode; in shift mode only the chains move, so only the scan data pins.
set timed {^(?!core_clk$|scan_)}
if {$::env(CHECK_MODE) eq "shift"} {
  set timed {^scan_(in|out)}
}

proc budget_of {direction pin_name} {
  foreach {entry_direction pattern budget} $::budgets {
    if {$entry_direction eq $direction && [string match $pattern $pin_name]} {
      return $budget
    }
  }
  error "no budget for $direction $pin_name"
}

proc worst {pin kind side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values [list $edge $value]
    }
  }
  return $values
}

set failed 0
set checked 0
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "upp_shard"} {
    continue
  }
  set name [$inst getName]
  set reference $shard_insertion
  if {$clock_tree_built} {
    set reference [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $shard_insertion}]
  }
  set worst_in {-1e9 none 0}
  set worst_out {-1e9 none 0}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || ![regexp $timed $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/$pin_name]
    if {[$iterm isInputSignal]} {
      # The pin property reads -INF on some macro inputs fed straight from a port buffer, though their
      # paths are timed (u_shard0/scan_in in shift mode), so the worst path to the pin stands in.
      set arrivals [worst $pin arrival max]
      if {![llength $arrivals]} {
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths]} {
          set last [lindex [get_property [lindex $paths 0] points] end]
          set arrivals [list [list path [get_property $last arrival]]]
        }
      }
      if {![llength $arrivals]} {
        lappend untimed $name/$pin_name
        continue
      }
      set used [expr {[tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]] - $reference}]
      set budget [budget_of into $pin_name]
      if {$used - $budget > [lindex $worst_in 0] - [lindex $worst_in 2]} {
        set worst_in [list $used $pin_name $budget]
      }
    } else {
      set arrivals [worst $pin arrival max]
      set slacks [worst $pin slack max]
      if {[llength $arrivals] != 2 || [llength $slacks] != 2} {
        lappend untimed $name/$pin_name
        continue
      }
      set required [expr {min([lindex $arrivals 0 1] + [lindex $slacks 0 1], [lindex $arrivals 1 1] + [lindex $slacks 1 1])}]
      set used [expr {$period + $reference - $uncertainty - $required}]
      set budget [budget_of out_of $pin_name]
      if {$used - $budget > [lindex $worst_out 0] - [lindex $worst_out 2]} {
        set worst_out [list $used $pin_name $budget]
      }
    }
    incr checked
  }
  foreach {direction item} [list into $worst_in out_of $worst_out] {
    lassign $item used pin_name budget
    set ok [expr {$pin_name ne "none" && $used <= $budget}]
    if {!$ok} {
      incr failed
    }
    if {$pin_name eq "none"} {
      puts "FAIL budget_${name}_$direction: no timed pin"
    } else {
      puts "[expr {$ok ? {PASS} : {FAIL}}] budget_${name}_$direction: $pin_name uses [format %.1f $used] ps of $budget ps"
    }
  }
}
if {[llength $untimed]} {
  incr failed
  puts "FAIL budget_timed: [llength $untimed] shard pins with no timed path ([join [lrange $untimed 0 4] {, }])"
}
puts "check_budgets: $checked shard pins in $::env(CHECK_MODE) mode at the $::env(CHECK_CORNER) corner, $failed failed"
if {$failed} {
  exit 1
}
