source [file join [file dirname [info script]] load_flat.tcl]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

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
set ok [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0}]
puts "[expr {$ok ? {PASS} : {FAIL}}] $label: setup WNS [format %.1f [dict get $figures setup_wns]] ps, TNS\
  [format %.1f [dict get $figures setup_tns]] ps; hold WNS [format %.1f [dict get $figures hold_wns]] ps, TNS\
  [format %.1f [dict get $figures hold_tns]] ps"
if {!$ok} {
  exit 1
}
