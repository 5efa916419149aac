source [file join [file dirname [info script]] load_flat.tcl]

# Every driver must have parasitics for its whole net. A driver that reaches no load has no wire in
# either SPEF and is excused (the clock trees' load cells, SRAM read bits and input ports that the
# logic leaves unread).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found {}
set listed {unannotated {} {partially unannotated} {}}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section ne "partially unannotated" || ![regexp {^(  \S+)?$} $line]} {
    if {$line ne ""} {
      puts "FAIL $label: unparsed line in the parasitic annotation report: $line"
      exit 1
    }
  }
}
set unannotated [dict get $listed unannotated]
set partly [dict get $listed {partially unannotated}]
if {[dict size $found] != 2 || [dict get $found unannotated] != [llength $unannotated] ||
    [dict get $found {partially unannotated}] != [llength $partly]} {
  puts "FAIL $label: parasitic annotation report incomplete ($found; [llength $unannotated] and\
    [llength $partly] drivers listed)"
  exit 1
}

proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}
set excused {}
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set master port
  if {[llength $pin]} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
  } elseif {[llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    puts "FAIL $label: unannotated driver $name not found in the netlists"
    exit 1
  }
  if {[load_count $pin]} {
    lappend missing $name
  } else {
    dict incr excused $master
  }
}
set excused_count [tcl::mathop::+ 0 {*}[dict values $excused]]
puts "parasitics: [llength $unannotated] drivers unannotated, [llength $partly] partly annotated;\
  $excused_count excused, since they reach no load:"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $excused] {
  puts "  $count $master"
}
foreach name [lrange $missing 0 19] {
  puts "  unannotated: $name"
}
foreach name [lrange $partly 0 19] {
  puts "  partly annotated: $name"
}
puts "FIGURE flat_unannotated_drivers_${mode}_${corner} [llength $missing]"
puts "FIGURE flat_partly_annotated_drivers_${mode}_${corner} [llength $partly]"

# Every endpoint must be timed. The one excuse is the D pin of a scan flop whose SE is held at 1 and
# whose SI is timed: the flop is clocked and takes SI. The kit's scan flops also have checks on D
# without a condition, so OpenSTA times D in shift mode too, and the excuse finds none on these layouts.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set count 0
set unconstrained {}
foreach line [split $report \n] {
  if {[regexp {^Warning: There (are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> verb count]} {
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {$line ne ""} {
    puts "FAIL $label: unparsed line in the unconstrained endpoint report: $line"
    exit 1
  }
}
if {$count != [llength $unconstrained]} {
  puts "FAIL $label: unconstrained endpoint report incomplete ($count; [llength $unconstrained] listed)"
  exit 1
}
set listed {}
foreach name $unconstrained {
  dict set listed $name 1
}
set deselected 0
set untimed {}
set kinds {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property $pin lib_pin_name] eq "D"} {
    set cell [get_cells -of_objects $pin]
    set select [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set scan [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    if {[llength $select] && [llength $scan] && [sta::pin_sim_logic_value $select] eq "1" &&
        ![dict exists $listed [get_full_name $scan]]} {
      incr deselected
      continue
    }
  }
  lappend untimed $name
  dict incr kinds [expr {[llength $pin] ? [get_property $pin lib_pin_name] : "port"}]
}
puts "unconstrained endpoints: $count; $deselected excused as D pins of clocked scan flops with SE held at 1;\
  [llength $untimed] left, by pin: $kinds"
foreach name [lrange $untimed 0 19] {
  puts "  unconstrained: $name"
}
puts "FIGURE flat_unconstrained_endpoints_${mode}_${corner} [llength $untimed]"
puts "FIGURE flat_excused_unconstrained_endpoints_${mode}_${corner} $deselected"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Worst paths into and out of each shard copy, through any pin and through its scan pins. The pin is
# named by the port net inside the copy: the first load's for an input, the driver's for an output.
puts "shard pins and shard scan pins: copy, direction, check, slack ps, pin, startpoint, endpoint"
foreach shard $shards {
  set copy [get_full_name $shard]
  set inputs [get_pins -of_objects $shard -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $copy/core_clk]
  set outputs [lmap pin [get_pins -of_objects $shard -filter "direction == output"] {get_full_name $pin}]
  set scan_inputs [lsearch -all -inline -glob $inputs $copy/scan_in*]
  set scan_outputs [lsearch -all -inline -glob $outputs $copy/scan_out*]
  foreach {group direction through} [list shard_pins into $inputs shard_pins out_of $outputs \
      shard_scan_pins into $scan_inputs shard_scan_pins out_of $scan_outputs] {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -through [get_pins $through] -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        puts "$group $copy $direction $check none"
        continue
      }
      set boundary ""
      set outside 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inside [string match $copy/* [get_full_name $pin]]
        if {$direction eq "into" && $inside && $outside} {
          set boundary $pin
          break
        }
        if {$direction eq "out_of" && !$inside && $boundary ne ""} {
          break
        }
        if {$inside} {
          set boundary $pin
        } else {
          set outside 1
        }
      }
      set port [string range [get_full_name [get_nets -of_objects $boundary]] [string length $copy/] end]
      puts "$group $copy $direction $check [format %.1f [sta::time_sta_ui [$path slack]]] $port\
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]"
    }
  }
}

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
  puts "FAIL $label: no timed path, so no slack to report"
  exit 1
}
set figures {}
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  set value [sta::time_sta_ui $value]
  dict set figures $name $value
  puts "FIGURE flat_${name}_${mode}_${corner}_ps [format %.1f $value]"
}
set ok [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0 &&
  ![llength $missing] && ![llength $partly] && ![llength $untimed]}]
puts "[expr {$ok ? {PASS} : {FAIL}}] $label: setup WNS [format %.1f [dict get $figures setup_wns]] ps, TNS\
  [format %.1f [dict get $figures setup_tns]] ps; hold WNS [format %.1f [dict get $figures hold_wns]] ps, TNS\
  [format %.1f [dict get $figures hold_tns]] ps; unannotated drivers [llength $missing], partly annotated\
  [llength $partly] ($excused_count without a load excused); unconstrained endpoints [llength $untimed]\
  ($deselected excused)"
if {!$ok} {
  exit 1
}
