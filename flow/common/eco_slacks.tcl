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
#   clock_slew  PIN  SLEW  NET                 at the typical corner, and only there: each register's
#             clock pin over ECO_CLOCK_SLEW_PS, and its net
#   load_size  PIN  INSTANCE  MASTER  BEFORE  AFTER   for a pin of a net that a port drives: the
#             smaller drive of the pin's buffer that brings its transition (ps) furthest down
#   hold_buffer_ps  EARLY  LATE  COUNT             the mean delay of the flow's hold buffers
# The endpoints that ECO_ALSO, another corner's list, names are listed whatever their slacks.
source tools/load_timing.tcl

# The threshold-voltage swaps that the ECO makes first (ECO_SWAPS_IN, eco_swaps.tcl), so that the
# lists are those of the swapped layout
if {[info exists ::env(ECO_SWAPS_IN)] && $::env(ECO_SWAPS_IN) ne ""} {
  set file [open $::env(ECO_SWAPS_IN)]
  set count 0
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "swap"} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [lindex $fields 1]]] [get_lib_cells */[lindex $fields 2]]
      incr count
    }
  }
  close $file
  utl::info FLW 934 "$count swaps of $::env(ECO_SWAPS_IN) made"
}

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

# At the typical corner, where sign-off judges the clock tree's transitions, the list holds only the
# clock pins of the registers, latches and blocks over the clock slew limit (ECO_CLOCK_SLEW_PS), each
# with its net; the slacks are the slow and fast corners'. The pins are read one by one: a clock-path
# limit (set_max_transition -clock_path) left report_check_types silent on r17's top, whose
# u_event.bus_valid[0] reads 90.5 ps here as in sign-off.
if {$corner eq "typical"} {
  set clock_slews 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 938 "clock pin [get_full_name $pin]: no net in the database"
    }
    puts $out "clock_slew\t[get_full_name $pin]\t[format %.2f $slew]\t[[$iterm getNet] getName]"
    incr clock_slews
  }
  close $out
  utl::info FLW 935 "$corner: $clock_slews clock pins over $::env(ECO_CLOCK_SLEW_PS) ps"
  exit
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
  if {[string match port:* $driver]} {
    lappend port_loads [list $name $pin [$iterm getInst] $slew]
  }
  incr slews
}
utl::info FLW 914 "$skipped ports and partition pins within the slew margin left out"

# A net that a port drives: its edge is the constraints' driving cell's (BUFx4 at the top) into the
# net's whole load, so on r17's top the 145 um runs from the north pins read 320 to 325 ps at the
# port buffer whatever the wire (144 um of M5 on scan_in[15]), and its load is what the ECO can change.
# The buffer at the pin tries each smaller drive of its family and threshold voltage that the flow may
# use whose own output pins stay under the lowered limit; of those within 1 ps of the lowest transition
# at the pin, the largest drive is listed, so that the net after it keeps what drive it can. The trial
# cells are put back.
proc allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set load_sizes 0
foreach item [expr {[info exists port_loads] ? $port_loads : {}}] {
  lassign $item name pin inst slew
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master - family drive - flavor]
    || $family ni {BUF INV}} {
    utl::warn FLW 939 "$name: $slew ps, its load [$inst getName] is a $master, no smaller drive tried"
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  set outputs [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set trials {}
  foreach lib_cell [get_lib_cells */${family}x*_$flavor] {
    set candidate [get_name $lib_cell]
    if {![regexp {^[A-Z]+x(p?[0-9]+)f?_} $candidate - other] || ![allowed $candidate]
      || [string map {p 0.} $other] >= [string map {p 0.} $drive]} {
      continue
    }
    replace_cell $cell $lib_cell
    set trial [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set out_ok 1
    foreach load $outputs {
      if {max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) > $slew_limit} {
        set out_ok 0
      }
    }
    if {$out_ok && $trial < $slew - 0.05} {
      lappend trials [list $candidate [string map {p 0.} $other] $trial]
    }
  }
  replace_cell $cell [get_lib_cells */$master]
  set best ""
  if {[llength $trials]} {
    set lowest [lindex [lsort -real -index 2 $trials] 0 2]
    set best_drive 0
    foreach trial $trials {
      lassign $trial candidate value trial_slew
      if {$trial_slew <= $lowest + 1.0 && $value > $best_drive} {
        set best $candidate
        set best_drive $value
        set best_slew $trial_slew
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 939 "$name: $slew ps, no smaller drive of $master brings it down"
    continue
  }
  puts $out "load_size\t$name\t[$inst getName]\t$best\t[format %.2f $slew]\t[format %.2f $best_slew]"
  utl::info FLW 940 "$name: [$inst getName] from $master to $best, [format %.1f $slew] to [format %.1f $best_slew] ps"
  incr load_sizes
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
  [dict size $setups] under $::env(ECO_SETUP_SCAN_PS) ps of setup, $also more from $::env(ECO_ALSO), $slews pins within\
  $::env(ECO_SLEW_MARGIN_PCT)% of [format %.0f $::env(ECO_SLEW_LIMIT_PS)] ps of transition; hold buffers\
  [format %.1f $early_mean] ps early, [format %.1f $late_mean] ps late"
