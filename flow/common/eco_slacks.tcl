# The closing ECO's view of a routed level at one corner, as sign-off times it: the flow's extracted
# parasitics, the level's sign-off constraints in func mode and, at the top, the partition's sign-off
# views; one corner in a session of its own as in sign-off, where each corner picks its own reference
# pin for the port budgets (tools/load_timing.tcl). Writes ECO_SLACKS:
#   endpoint  PIN  HOLD  SETUP  BUFFERS  DELAYS   each endpoint whose hold slack lies under
#             ECO_HOLD_SCAN_PS or whose setup slack lies under ECO_SETUP_SCAN_PS, with both slacks
#             (ps), the flow's hold buffers on its worst setup path that drive that path alone,
#             nearest the endpoint first, and each one's delay on that path (ps)
#   slew      PIN  SLEW  DRIVER                   each pin whose transition lies within ECO_SLEW_MARGIN_PCT
#             percent of its limit or over it, and the instance that drives its net
#   hold_buffer_ps  EARLY  LATE  COUNT             the mean delay of the flow's hold buffers
# The endpoints that ECO_ALSO, another corner's list, names are listed whatever their slacks.
source tools/load_timing.tcl

set corner $::env(CHECK_CORNER)
set out [open $::env(ECO_SLACKS) w]
puts $out "# corner $corner, mode $::env(CHECK_MODE), [file tail $::env(CHECK_DB)], $::env(CHECK_PARASITICS)"

# a pin by its full name: an instance name with brackets needs them escaped, a bus pin of the
# partition not
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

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

# The flow's hold buffers on a pin's worst setup path, nearest the pin first, with each one's delay on
# the path: those between the pin and the path's last fanout, where every cell drives one load, so
# that taking one out changes no other endpoint's path. Other cells there (port buffers, placement
# buffers) stay and are passed over.
proc path_hold_buffers {pin} {
  set names {}
  set delays {}
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set points [lreverse [get_property $path points]]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set point [lindex $points $index]
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        break
      }
      set inst [get_cells -quiet -of_objects $point_pin]
      if {![llength $inst] || [get_property $point_pin direction] ne "output"} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $point_pin] -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set name [get_full_name $inst]
      set input [lindex $points [expr {$index + 1}]]
      if {![string match hold* $name] || $name in $names
        || [get_cells -quiet -of_objects [get_property $input pin]] ne $inst} {
        continue
      }
      lappend names $name
      lappend delays [format %.1f [expr {[get_property $point arrival] - [get_property $input arrival]}]]
    }
  }
  return [list $names $delays]
}

set holds [endpoints_under min $::env(ECO_HOLD_SCAN_PS)]
set setups [endpoints_under max $::env(ECO_SETUP_SCAN_PS)]
set pins [dict merge $holds $setups]
# The endpoints that another corner's list (ECO_ALSO) names are listed here too, whatever their
# slacks: the ECO takes hold buffers out of a path only as far as this corner's hold slack allows,
# and without it would count the scan limit for it.
set also 0
if {[info exists ::env(ECO_ALSO)] && $::env(ECO_ALSO) ne ""} {
  set file [open $::env(ECO_ALSO)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "endpoint" && ![dict exists $pins [lindex $fields 1]]} {
      dict set pins [lindex $fields 1] [pin_named [lindex $fields 1]]
      incr also
    }
  }
  close $file
}
foreach name [lsort [dict keys $pins]] {
  set pin [dict get $pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  lassign [path_hold_buffers $pin] buffers delays
  puts $out "endpoint\t$name\t[format %.2f $hold]\t[format %.2f $setup]\t[join $buffers { }]\t[join $delays { }]"
}

# Pins near or over their transition limit: the design's limit is lowered by the margin for this
# report, so that the timer lists them against the lower of it and the cells' own limits. Ports and
# the partition's pins are left out: their limits are the SDC's and none (the partition's views carry
# no transition limit), and the ECO changes no port. A net that a port drives is listed with the port
# as its driver.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
set_max_transition $slew_limit [current_design]
with_output_to_variable lines { report_check_types -max_slew -violators }
set slews 0
set skipped 0
foreach line [split $lines "\n"] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - name limit slew slack]} {
    continue
  }
  set pin [pin_named $name]
  if {![llength $pin]} {
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    incr skipped
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    }
  }
  puts $out "slew\t$name\t[format %.2f $slew]\t$driver"
  incr slews
}
utl::info FLW 914 "$skipped ports and partition pins within the slew margin left out"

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
  [dict size $setups] under $::env(ECO_SETUP_SCAN_PS) ps of setup, $also more from $::env(ECO_ALSO), $slews pins within\
  $::env(ECO_SLEW_MARGIN_PCT)% of [format %.0f $::env(ECO_SLEW_LIMIT_PS)] ps of transition; hold buffers\
  [format %.1f $early_mean] ps early, [format %.1f $late_mean] ps late"
