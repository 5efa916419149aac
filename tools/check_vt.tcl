read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 35.0

# logic cells by threshold voltage; fill, decap, taps and macros are not cells here
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend other [$master getName]
  }
}
set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $other]}]
if {$total == 0} {
  puts "FAIL slvt_share: no logic cell in [$block getName]"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail "[$block getName]: [dict get $counts SL] SLVT of $total cells ([format %.1f $share]%), [dict get $counts R]\
  RVT, [dict get $counts L] LVT, [llength $other] of no threshold class; at most [format %.0f $limit]%"
if {[llength $other]} {
  puts "FAIL slvt_share: $detail ([lrange [lsort -unique $other] 0 4])"
  exit 1
}
if {$share > $limit} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
