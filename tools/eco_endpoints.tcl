source [file join [file dirname [info script]] load_timing.tcl]

# Endpoints near a miss, and the clock arrival at each register of a port path, for the top's ECO
# (flow/upp_top/eco_timing.tcl), which reads them from each mode and corner. Times in ps.
set out [open $::env(ECO_ENDPOINTS_OUT) w]
proc ps {value} {
  format %.1f [expr {$value * 1e12}]
}
puts $out "corner\t$::env(CHECK_CORNER)\t$::env(CHECK_MODE)"

# hold within 30 ps of a miss, setup within 300 ps (the units of the Liberty, ps)
foreach {side check limit} {min hold 30 max setup 300} {
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
    puts $out "$check\t[get_full_name [$path pin]]\t[ps [$path slack]]"
  }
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
