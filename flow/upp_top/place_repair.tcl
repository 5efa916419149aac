estimate_parasitics -placement

# An output buffer at the spine's edge drives 140 um of wire to its north pin, where no buffer can
# stand. repair_design does not repair the edge at a port, so each output buffer takes the first
# drive in this list that brings its port within the constraints' limit less the slew margin.
set port_slew [expr {(1 - $::env(SLEW_MARGIN) / 100.0) * 320}]
set port_drives {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
proc port_edge {name} {
  set port [get_ports $name]
  expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  foreach drive $port_drives {
    if {[port_edge [$bterm getName]] <= $port_slew} {
      break
    }
    replace_cell [$inst getName] ${drive}_ASAP7_75t_$vt
    incr resized
  }
}
utl::info FLW 861 "$resized output buffer steps for port edges under [format %.0f $port_slew] ps"

# The scan inputs cross the die from the north pins to the far shards' scan pins, up to about 600 um,
# which placement buffers for slew only. Setup repair runs here, before the clock tree, so that the
# placement is judged with those wires buffered for delay.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
