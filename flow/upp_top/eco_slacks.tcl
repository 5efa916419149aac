# The closing ECO's view of the routed top at one corner, as sign-off times it: the flow's extracted
# parasitics, the partition's sign-off views and the level's constraints in func mode, one corner in
# a session of its own as in sign-off, where each corner picks its own reference pin for the port
# budgets (tools/load_timing.tcl). Writes ECO_SLACKS: each endpoint whose hold slack lies under
# ECO_HOLD_SCAN_PS or whose setup slack lies under ECO_SETUP_SCAN_PS, with both slacks and the hold
# buffers that feed it alone on its worst setup path, and the mean delay of the flow's hold buffers at
# this corner.
source tools/load_timing.tcl

set corner $::env(CHECK_CORNER)
set out [open $::env(ECO_SLACKS) w]
puts $out "# corner $corner, mode $::env(CHECK_MODE), [file tail $::env(CHECK_DB)], $::env(CHECK_PARASITICS)"

# endpoint name -> pin, for the endpoints with a slack of one kind under a limit; ports are left out,
# since the ECO adds no cell at a port
proc endpoints_under {kind limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      utl::warn FLW 913 "port [get_full_name $pin]: [format %.1f [get_property $path slack]] ps of $kind slack, no ECO"
      continue
    }
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# The chain of hold buffers that feeds a pin on its worst setup path, nearest first, each of them with
# that one load: taking them out changes no other endpoint.
proc path_hold_buffers {pin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set points [lreverse [get_property $path points]]
    foreach point [lrange $points 1 end] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $inst]} {
        break
      }
      set name [get_full_name $inst]
      if {![string match hold* $name]} {
        break
      }
      if {$name in $names} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      lappend names $name
    }
  }
  return $names
}

set holds [endpoints_under min $::env(ECO_HOLD_SCAN_PS)]
set setups [endpoints_under max $::env(ECO_SETUP_SCAN_PS)]
set pins [dict merge $holds $setups]
foreach name [lsort [dict keys $pins]] {
  set pin [dict get $pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts $out "endpoint\t$name\t[format %.2f $hold]\t[format %.2f $setup]\t[join [path_hold_buffers $pin] { }]"
}

# Mean delay of the flow's hold buffers with one load, input to output, at the early (hold) and late
# (setup) edges of this corner, from the arrival windows on their pins.
set early {}
set late {}
foreach inst [get_cells hold*] {
  set a [get_pins -of_objects $inst -filter "direction == input"]
  set y [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $a] != 1 || [llength $y] != 1} {
    continue
  }
  set min_a [get_property $a arrival_min_rise]
  set min_y [get_property $y arrival_min_rise]
  set max_a [get_property $a arrival_max_rise]
  set max_y [get_property $y arrival_max_rise]
  if {[string is double -strict $min_a] && [string is double -strict $min_y] && $min_y > $min_a} {
    lappend early [expr {$min_y - $min_a}]
  }
  if {[string is double -strict $max_a] && [string is double -strict $max_y] && $max_y > $max_a} {
    lappend late [expr {$max_y - $max_a}]
  }
}
if {![llength $early] || ![llength $late]} {
  utl::error FLW 905 "no timed hold buffer to measure at $corner"
}
set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts $out "hold_buffer_ps\t[format %.2f $early_mean]\t[format %.2f $late_mean]\t[llength $early]"
close $out
utl::info FLW 906 "$corner: [dict size $holds] endpoints under $::env(ECO_HOLD_SCAN_PS) ps of hold,\
  [dict size $setups] under $::env(ECO_SETUP_SCAN_PS) ps of setup; hold buffers\
  [format %.1f $early_mean] ps early, [format %.1f $late_mean] ps late"
