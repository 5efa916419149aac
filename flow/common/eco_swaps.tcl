# The closing ECO's threshold-voltage swaps, decided at one corner as sign-off times it (the routed
# layout's extracted parasitics, the level's sign-off constraints in func mode, one corner a session;
# tools/load_timing.tcl). An ASAP7 cell's L, R and SL flavours share footprint and pins, so a swap
# keeps every wire as routed and the parasitics stay true: no routing follows. The router's ECO mode
# stopped on r17's partition with DRT-1231 on a pin that no edit touched, 58 um from the nearest one,
# as it had on release 1.0's top (top_r07_eco, top_r08_eco).
#
# The swaps of the sessions before (ECO_SWAPS_IN, if given) are made first and not undone. Then:
#   setup misses under ECO_SETUP_TARGET_PS: the data cells on the endpoint's worst path, slowest stage
#     first, take their SL twin until the path meets the target;
#   hold misses under ECO_HOLD_TARGET_PS: the data cells on the worst hold path take their R twin;
#   the cells that the input ports of ECO_SLOW_INPUTS drive take their R twin;
#   pins within ECO_SLEW_MARGIN_PCT of ECO_SLEW_LIMIT_PS: the net's driver takes its SL twin.
# A swap that takes the corner's worst slack of the other kind below the lower of its target and its
# value before is undone. Writes every swap, old and new, to ECO_SWAPS_OUT:
#   swap  INSTANCE  MASTER  reason
# and the corner's worst slacks after them to the log.
source tools/load_timing.tcl

set corner $::env(CHECK_CORNER)
set setup_target $::env(ECO_SETUP_TARGET_PS)
set hold_target $::env(ECO_HOLD_TARGET_PS)
set block [ord::get_db_block]

proc worst {kind} {
  return [expr {1e12 * [sta::worst_slack_cmd $kind]}]
}
proc report_worst {label} {
  utl::info FLW 920 "$::corner $label: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
}

# the same cell in another flavour, or "" where the kit has none or the flow may not use it
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master - stem own] || $own eq $flavour} {
    return ""
  }
  set name $stem$flavour
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# a pin by its full name: an instance name with brackets needs them escaped, a bus pin of the
# partition not
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_pins $name]
  }
  return $pin
}

# swaps made: instance -> {master reason}; instances that a swap has touched are not touched again
set swaps [dict create]
proc swap {inst master reason} {
  set db_inst [$::block findInst $inst]
  if {$db_inst eq "NULL"} {
    utl::error FLW 921 "$inst: not in the database"
  }
  set old [[$db_inst getMaster] getName]
  replace_cell [get_cells [string map {[ \\[ ] \\]} $inst]] [get_lib_cells */$master]
  dict set ::swaps $inst [list $master $reason]
  return $old
}
proc unswap {inst old} {
  replace_cell [get_cells [string map {[ \\[ ] \\]} $inst]] [get_lib_cells */$old]
  dict unset ::swaps $inst
}
# A swap that takes the worst slack of the other kind (max or min) below the lower of its target and
# its value before is undone; returns whether the swap stands.
proc guarded_swap {inst master reason other} {
  set floor [expr {min([worst $other], $other eq "max" ? $::setup_target : $::hold_target)}]
  set old [swap $inst $master $reason]
  if {[worst $other] < $floor - 0.05} {
    unswap $inst $old
    return 0
  }
  return 1
}

if {[info exists ::env(ECO_SWAPS_IN)] && $::env(ECO_SWAPS_IN) ne ""} {
  set file [open $::env(ECO_SWAPS_IN)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      swap {
        lassign $fields - inst master reason
        swap $inst $master $reason
      }
      "" {}
      default {
        if {![string match "#*" $line]} {
          utl::error FLW 922 "unread line in $::env(ECO_SWAPS_IN): $line"
        }
      }
    }
  }
  close $file
  utl::info FLW 923 "[dict size $swaps] swaps of the sessions before made"
}
report_worst before

# the data cells on a path, as {instance master delay}, slowest stage first: every cell that drives a
# point of the path but the launching register (a cell with a clock pin) and the ports
proc path_cells {path} {
  set cells {}
  set points [get_property $path points]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    set delay [expr {[get_property $point arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    lappend cells [list [get_full_name $inst] $master $delay]
  }
  return [lsort -real -decreasing -index 2 $cells]
}

# Mends the endpoints under a target, of kind max (setup, to SL) or min (hold, to R). The paths are
# read in full before the first swap, since a swap invalidates them; pins are found again by name.
proc mend {kind target flavour other} {
  set rows {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {[get_property $endpoint is_port]} {
      lappend rows [list $name $slack port {}]
    } else {
      lappend rows [list $name $slack pin [path_cells $path]]
    }
  }
  set slack_name [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set mended 0
  set short 0
  foreach row $rows {
    lassign $row name slack type cells
    if {$type eq "port"} {
      utl::warn FLW 924 "$::corner: port $name at [format %.1f $slack] ps of $kind slack, no swap"
      incr short
      continue
    }
    foreach cell $cells {
      if {[get_property [pin_named $name] $slack_name] >= $target} {
        break
      }
      lassign $cell inst master delay
      if {[dict exists $::swaps $inst]} {
        continue
      }
      set new [twin $master $flavour]
      if {$new eq ""} {
        continue
      }
      if {![guarded_swap $inst $new "$::corner $kind [format %.1f $slack] ps at $name" $other]} {
        continue
      }
      incr mended
    }
    set now [get_property [pin_named $name] $slack_name]
    if {$now < $target} {
      utl::warn FLW 925 "$::corner: $name at [format %.1f $now] ps of $kind slack after its swaps"
      incr short
    }
  }
  utl::info FLW 926 "$::corner $kind: $mended swaps, $short endpoints left under [format %.1f $target] ps"
}

mend max $setup_target SL min
mend min $hold_target R max

# Input ports whose hold the level above misses (ECO_SLOW_INPUTS): the cells that each one drives take
# their R twin, which lowers the hold that the level's views ask at the port.
set slow_inputs 0
foreach name [expr {[info exists ::env(ECO_SLOW_INPUTS)] ? $::env(ECO_SLOW_INPUTS) : {}}] {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 930 "ECO_SLOW_INPUTS: no port $name"
  }
  foreach load [[$port getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [[$load getInst] getName]
    set new [twin [[[$load getInst] getMaster] getName] R]
    if {[dict exists $swaps $inst] || $new eq ""} {
      continue
    }
    if {![guarded_swap $inst $new "$corner input $name, for the hold that the level above misses" max]} {
      utl::warn FLW 930 "$corner: $inst behind $name: its swap would miss setup"
      continue
    }
    incr slow_inputs
  }
}
utl::info FLW 931 "$corner: $slow_inputs cells behind ECO_SLOW_INPUTS swapped"

# pins near their transition limit (ports and the partition's pins aside, as in eco_slacks.tcl): the
# net's driver takes its SL twin
utl::info FLW 932 "$corner: [sta::max_slew_violation_count] pins over their transition limits"
set_max_transition [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}] [current_design]
with_output_to_variable lines { report_check_types -max_slew -violators }
set slew_swaps 0
foreach line [split $lines "\n"] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - name limit slew slack]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 927 "$corner: $name at $slew ps, driven by a port, no swap"
    continue
  }
  set inst [$driver getName]
  set new [twin [[$driver getMaster] getName] SL]
  if {[dict exists $swaps $inst] || $new eq ""} {
    utl::warn FLW 927 "$corner: $name at $slew ps, driver $inst [[$driver getMaster] getName], no swap"
    continue
  }
  if {![guarded_swap $inst $new "$corner slew $slew ps at $name" min]} {
    utl::warn FLW 927 "$corner: $name at $slew ps, driver $inst: its swap would miss hold"
    continue
  }
  incr slew_swaps
}
utl::info FLW 928 "$corner slew: $slew_swaps drivers swapped"
report_worst after

set out [open $::env(ECO_SWAPS_OUT) w]
puts $out "# threshold-voltage swaps, the last decided at $corner (flow/common/eco_swaps.tcl)"
dict for {inst row} $swaps {
  lassign $row master reason
  puts $out "swap\t$inst\t$master\t$reason"
}
close $out
