# The pin plan's geometry and port lists, shared by the floorplan's constraints (pins.tcl) and the
# placement of the north pins (north_pins.tcl).
source flow/upp_top/geometry.tcl

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# x of the channel between each pair of neighbouring columns
set channel_centers {}
foreach column {0 1 2} {
  lappend channel_centers [expr {$core_lx + ($column + 1) * $shard_width + ($column + 0.5) * $channel}]
}

# The north groups, each a centre and its ports in order from west to east: the event link above
# the channel between columns 0 and 1; the register port, clocks, resets, scan enable and the ref_clk
# chain above the centre channel; and the scan chains of shards 2c and 2c+1 above the shards' scan
# pins at the east end of column c (from one group above a channel the farthest shard was 680 um
# away, beyond what a buffered wire covers in the scan ports' budget).
set north_groups {}
lappend north_groups [lindex $channel_centers 0] \
  [port_names {evt_valid evt_data* evt_resync evt_credit evt_link_up}]
lappend north_groups [lindex $channel_centers 1] \
  [port_names {reg_req reg_write reg_addr* reg_wdata* core_rst_n core_clk ref_clk ref_rst_n reg_ack reg_error reg_rdata*
    scan_en scan_in[16] scan_out[16]}]
set shard_scan_x Inf
foreach mterm [$shard_master getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set shard_scan_x [expr {min($shard_scan_x, [$box xMin] / double($dbu))}]
  }
}
foreach column {0 1 2 3} {
  set names {}
  foreach port {scan_in scan_out} {
    for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
      lappend names "$port\[$chain\]"
    }
  }
  lappend north_groups [expr {$core_lx + $column * ($shard_width + $channel) + $shard_scan_x}] $names
}
