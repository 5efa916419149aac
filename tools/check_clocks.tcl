source [file join [file dirname [info script]] load_timing.tcl]

source [file join [file dirname [info script]] check_result.tcl]

proc finish {} {
  global passed failed
  puts "check_clocks: $passed passed, $failed failed"
  if {$failed} {
    exit 1
  }
}

if {!$clock_tree_built} {
  result 0 clock_tree "[file tail $::env(CHECK_DB)] is given without a clock tree, so skew and insertion delay can't be measured"
  finish
}

proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise]} {
    return {}
  }
  return $rise
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_property $clock name}
}

# Sinks of each clock: register clock pins and the clock pins of macros. Clock gates pass the clock on
# and are no sinks. A shard's clock pin is fed early by design and is checked on its own below.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set sinks {}
set registers {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell] || $cell in $macros} {
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock [clock_names $pin] {
    dict lappend sinks $clock [list [get_full_name $pin] $time]
    dict lappend registers $clock $time
  }
}
set shard_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} {
      continue
    }
    set time [latency $pin]
    if {[$master getName] eq "upp_shard"} {
      lappend shard_pins [list [$inst getName] [get_full_name $pin] $time]
      continue
    }
    foreach clock [clock_names $pin] {
      dict lappend sinks $clock [list [get_full_name $pin] $time]
    }
  }
}
set detail "[llength $unclocked] register clock pins without a clock arrival"
if {[llength $unclocked]} {
  append detail " ([join [lrange $unclocked 0 4] {, }])"
}
result [expr {![llength $unclocked]}] clock_reach $detail

# skew of each clock over its sinks, against the limit given for that clock
set means {}
dict for {clock members} $sinks {
  set times [lmap member $members {lindex $member 1}]
  set sorted [lsort -real -index 1 $members]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {[dict exists $registers $clock]} {
    set register_times [dict get $registers $clock]
    dict set means $clock [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  }
  set skew [expr {$late - $early}]
  set detail "[llength $members] sinks, insertion [format %.1f $early] to [format %.1f $late] ps (mean\
    [format %.1f $mean]), skew [format %.1f $skew] ps between $early_pin and $late_pin"
  if {![dict exists $::env(CHECK_SKEW_LIMITS) $clock]} {
    result 0 skew_$clock "$detail; no limit given"
    continue
  }
  set limit [dict get $::env(CHECK_SKEW_LIMITS) $clock]
  result [expr {$skew <= $limit}] skew_$clock "$detail, at most $limit ps"
  puts "FIGURE clock_skew_${clock}_ps [format %.1f $skew]"
  puts "FIGURE clock_insertion_${clock}_ps [format %.1f $mean]"
}
if {[info exists ::env(CHECK_INSERTION_OUT)] && [dict exists $means core_clk]} {
  set out [open $::env(CHECK_INSERTION_OUT) w]
  puts $out [format %.2f [dict get $means core_clk]]
  close $out
}

# Each shard's registers are clocked with the top's: its clock pin is reached earlier than the top's
# registers by the shard's own mean insertion delay.
if {[llength $shard_pins]} {
  set window $::env(CHECK_INSERTION_WINDOW)
  set shard_insertion [string trim $::env(CHECK_SHARD_INSERTION)]
  set top_mean [dict get $means core_clk]
  foreach item $shard_pins {
    lassign $item inst pin time
    if {$time eq ""} {
      result 0 insertion_$inst "no clock arrival at $pin"
      continue
    }
    set offset [expr {$time + $shard_insertion - $top_mean}]
    result [expr {abs($offset) <= $window}] insertion_$inst "clock pin at [format %.1f $time] ps, shard insertion\
      [format %.1f $shard_insertion] ps, its registers [format %+.1f $offset] ps from the top's mean of\
      [format %.1f $top_mean] ps, within $window ps allowed"
  }
}
finish
