# Endpoints near a miss, and the clock arrival at each register of a port path, for the top's ECO
# (flow/upp_top/eco_timing.tcl), which reads them from each mode and corner. Times in ps.
# With FLAT_MODE set, the session times both levels flat (load_flat.tcl) and writes only the top's own
# endpoints, and for each setup path that ends inside a shard, the top's buffers on it.
set flat [info exists ::env(FLAT_MODE)]
if {$flat} {
  source [file join [file dirname [info script]] load_flat.tcl]
  set ::env(CHECK_CORNER) $::env(FLAT_CORNER)
  set ::env(CHECK_MODE) $::env(FLAT_MODE)
} else {
  source [file join [file dirname [info script]] load_timing.tcl]
}
set out [open $::env(ECO_ENDPOINTS_OUT) w]
proc ps {value} {
  format %.1f [expr {$value * 1e12}]
}
puts $out "corner\t$::env(CHECK_CORNER)\t$::env(CHECK_MODE)"
proc in_shard {name} {
  string match {u_shard[0-7]/*} $name
}

# hold within 30 ps of a miss, setup within 300 ps (the units of the Liberty, ps)
foreach {side check limit} {min hold 30 max setup 300} {
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
    set name [get_full_name [$path pin]]
    if {!$flat || ![in_shard $name]} {
      puts $out "$check\t$name\t[ps [$path slack]]"
    }
  }
}

# Setup paths from the top's registers into a shard near a miss, with ECO_PATHS=all (the last
# ECO, flow/upp_top/eco_vt.tcl): flat, through the shards; alone, to the shards' pins on the views.
if {[info exists ::env(ECO_PATHS)] && $::env(ECO_PATHS) eq "all"} {
  # Every such path to an endpoint is listed, not only its worst: lkp_data_east[38] reaches shard 7's
  # lane 0 compare at -16.3 ps in top_r06_route, behind lane bit 18 at -29.6 ps.
  set top_registers {}
  foreach cell [all_registers] {
    if {![in_shard [get_full_name $cell]]} {
      lappend top_registers $cell
    }
  }
  set shard_inputs [get_pins -of_objects [get_cells -filter "ref_name == upp_shard" *] -filter "direction == input"]
  foreach path [sta::find_timing_paths -from $top_registers -through $shard_inputs -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max 40] {
    # A stage runs from the last output pin (or the launching clock pin) to this one: the wire into
    # the cell and the cell. Each of the top's cells is listed with its master.
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous eq ""} {
        set previous $arrival
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![in_shard [get_full_name $inst]]} {
        puts $out "stage\t[get_full_name $inst]\t[format %.1f [expr {$arrival - $previous}]]\t[ps [$path slack]]\t[get_property $inst ref_name]"
      }
      set previous $arrival
    }
  }
}

if {$flat} {
  if {![info exists ::env(ECO_PATHS)] || $::env(ECO_PATHS) ne "all"} {
    # setup paths into a shard, near a miss, the worst to each endpoint: each top buffer's stage delay
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 40] {
      if {![in_shard [get_full_name [$path pin]]]} {
        continue
      }
      # a stage runs from the last output pin to this one: the wire into the buffer and the buffer
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set arrival [get_property $point arrival]
        set inst [get_cells -of_objects $pin]
        if {$previous ne "" && ![in_shard [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]]} {
          puts $out "stage\t[get_full_name $inst]\t[format %.1f [expr {$arrival - $previous}]]\t[ps [$path slack]]"
        }
        set previous $arrival
      }
    }
  }
  close $out
  exit
}

# clock pins of the core_clk registers: arrival, place and net
set block [ord::get_db_block]
puts $out "mean\t[format %.1f [mean_clock_arrival core_clk]]"
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  puts $out "clock\t[get_full_name $pin]\t[format %.1f [get_property $pin arrival_max_rise]]\t[format %.1f [get_property $pin arrival_min_rise]]\t[$box xMin]\t[$box yMin]\t[[$iterm getNet] getName]"
}

# registers on port paths
foreach register [lsort -unique [concat \
  [lmap pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] { get_full_name [get_cells -of_objects $pin] }] \
  [lmap pin [get_fanin -to [all_outputs] -startpoints_only -flat] { get_full_name [get_cells -of_objects $pin] }]]] {
  puts $out "port\t$register"
}
close $out
