set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# the shard size sets the spine and the channels, as in floorplan.tcl
set shard_master [[ord::get_db] findMaster upp_shard]
set shard_width [expr {[$shard_master getWidth] / double($dbu)}]
set shard_height [expr {[$shard_master getHeight] / double($dbu)}]
set channel [expr {($core_ux - $core_lx - 4 * $shard_width) / 3.0}]
set spine_ly [expr {$core_ly + $shard_height}]
set spine_uy [expr {$core_uy - $shard_height}]
set spine_cy [expr {($spine_ly + $spine_uy) / 2.0}]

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

# one group of pins in order along an edge, centered at center and spaced by pitch
proc place_group {edge center pitch names} {
  set half [expr {[llength $names] * $pitch / 2.0}]
  set low [format %.2f [expr {$center - $half}]]
  set high [format %.2f [expr {$center + $half}]]
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# west edge within the spine mouth, stream 0 north of the spine center and stream 1 south of it
set west_pitch 0.40
place_group left [expr {$spine_cy + 28.0}] $west_pitch \
  [port_names {hdr0_valid hdr0_ready hdr0_data* res0_valid res0_ready res0_data*}]
place_group left [expr {$spine_cy - 28.0}] $west_pitch \
  [port_names {hdr1_valid hdr1_ready hdr1_data* res1_valid res1_ready res1_data*}]

# north edge: event link above the channel between columns 0 and 1, register port, clocks, resets,
# scan enable and the ref_clk chain above the center channel
set north_pitch 0.256
# The event link's 132 pins stand about two M7 tracks apart (the M7 straps take some slots; at
# 0.128 um the placer found 131 for 132 pins), so that only about 5 um of the group lies over each
# neighbouring shard, where its wires cannot jog below M7 (top_r03_cts: 34 um at 0.256).
set event_pitch 0.15
place_group top [lindex $channel_centers 0] $event_pitch \
  [port_names {evt_valid evt_data* evt_resync evt_credit evt_link_up}]
place_group top [lindex $channel_centers 1] $north_pitch \
  [port_names {reg_req reg_write reg_addr* reg_wdata* core_rst_n core_clk ref_clk ref_rst_n reg_ack reg_error reg_rdata*
    scan_en scan_in[16] scan_out[16]}]

# The core_clk chains of shards 2c and 2c+1 stand above the shards' scan pins at the east end of
# column c. From one group above a channel the farthest shard was 680 um away, beyond what a buffered
# wire covers in the scan ports' budget.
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
  place_group top [expr {$core_lx + $column * ($shard_width + $channel) + $shard_scan_x}] $north_pitch $names
}

# the io placement step places the pins within these constraints, which the database keeps
