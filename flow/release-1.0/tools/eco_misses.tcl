# Nets and registers for the top's last ECOs (flow/upp_top/eco_swap.tcl and eco_rewire.tcl), from the
# top alone on the partition's sign-off views, one mode at the slow corner, as sign-off times it
# (load_timing.tcl):
#   slew  NET  PS   a net with a pin slower than ECO_SLEW_PS (ps) at this corner
#   setup PIN  PS   a register's data pin whose setup slack is below ECO_SETUP_PS (ps)
# Times in ps.
source [file join [file dirname [info script]] load_timing.tcl]
set out [open $::env(ECO_MISSES_OUT) w]
puts $out "corner\t$::env(CHECK_CORNER)\t$::env(CHECK_MODE)"
proc ps {value} {
  format %.1f [expr {$value * 1e12}]
}

# Every pin of the top's own cells on a net, at both edges. The macros' pins have no slew limit in
# their views, which the sign-off's electrical check reads, and are left out.
set slow 0
foreach net [get_nets *] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    foreach vertex [$pin vertices] {
      set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
  }
  if {$worst * 1e12 > $::env(ECO_SLEW_PS)} {
    puts $out "slew\t[get_full_name $net]\t[ps $worst]"
    incr slow
  }
}

set late 0
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$::env(ECO_SETUP_PS) * 1e-12}]] {
  set pin [$path pin]
  # ports, and latches, which borrow time and show a slack of 0
  if {[$pin is_top_level_port] || [$path is_latch_check]} {
    continue
  }
  puts $out "setup\t[get_full_name $pin]\t[ps [$path slack]]"
  incr late
}
close $out
puts "eco misses: $slow nets over $::env(ECO_SLEW_PS) ps, $late register pins under $::env(ECO_SETUP_PS) ps setup slack"
