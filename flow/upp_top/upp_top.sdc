# sign-off names the mode; the flow runs func timing with scan_en left free, so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "upp_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
set ref_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ref_clk}]

# scan enable: held low in func and high in shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Output ports carry no library limit, and an output buffer at the spine's edge drives 140 um of wire
# to a north pin, so the flow gives the ports the library's 320 ps and repair_design sizes those buffers.
if {$mode eq "flow"} {
  set_max_transition 320 [all_outputs]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs only appear in flat timing, which sets ::flat_timing before it reads this file; at the top the
# shards are read from their abstract. As in the shard, the typical-only SRAM view is scaled by the kit's
# SS/TT and FF/TT cell ratios: late at the slow corner, early at the fast one, and 10% elsewhere.
if {[info exists ::flat_timing] && $::flat_timing} {
  set role both
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
  }
  set sram_late [expr {$role in {slow both} ? 1.45 : 1.10}]
  set sram_early [expr {$role in {fast both} ? 0.72 : 0.90}]
  set_timing_derate -late $sram_late -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -early $sram_early -cell_delay [get_lib_cells */fakeram_256x128]
}

# The sensor's views repeat one data sheet for every corner, so they count as typical only and get 10%
# each way.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */pvt_sensor]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */pvt_sensor]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

if {$mode eq "shift"} {
  set header_budget 4000
  set event_budget 4000
  set register_budget 4000
  set core_scan_budget 4000
  set ref_scan_budget 4000
} else {
  set header_budget 450
  set event_budget 550
  set register_budget 4500
  # Scan ports carry no data outside shift mode, but the shards' views time their scan pins in every
  # mode, so the core chains are timed in func too, with 200 ps outside for the chip's scan routing.
  set core_scan_budget 200
  set ref_scan_budget 4000
}

# The flow asks 30 ps more hold of the core_clk inputs than sign-off does. Their wires run 140 um
# from the pins to the spine, where the flow's estimate and the extraction part most: on r15's top the
# global-route estimate gave evt_data[69] 23.7 fF against 9.5 fF extracted (a lone M3 run with little
# coupling), so the flow read +16.4 ps of hold at SS where sign-off read -21.7 ps (top_r15_route). The
# estimate errs slow on these wires, so the flow's setup on them is pessimistic too.
if {$mode eq "flow"} {
  set input_hold -30
} else {
  set input_hold 0
}

# header and result streams
set stream_inputs [get_ports {hdr0_valid hdr0_data[*] hdr1_valid hdr1_data[*] res0_ready res1_ready}]
set stream_outputs [get_ports {hdr0_ready hdr1_ready res0_valid res0_data[*] res1_valid res1_data[*]}]
set_input_delay {*}$core_outside -max $header_budget $stream_inputs
set_input_delay {*}$core_outside -min $input_hold $stream_inputs
set_output_delay {*}$core_outside -max $header_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# event link
set event_inputs [get_ports {evt_valid evt_data[*] evt_resync}]
set event_outputs [get_ports {evt_credit evt_link_up}]
set_input_delay {*}$core_outside -max $event_budget $event_inputs
set_input_delay {*}$core_outside -min $input_hold $event_inputs
set_output_delay {*}$core_outside -max $event_budget $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$ref_outside -max $register_budget $register_inputs
set_input_delay {*}$ref_outside -min 0 $register_inputs
set_output_delay {*}$ref_outside -max $register_budget $register_outputs
set_output_delay {*}$ref_outside -min 0 $register_outputs

# Scan: chains 0 to 15 on core_clk, chain 16 on ref_clk. Outside shift mode the core_clk chain ports only
# need to reach their chains within the cycle, since the shards time their scan pins in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min $input_hold $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ref_outside -max $ref_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ref_outside -max $ref_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[16]}]

# scan_en reaches the flops and clock gates of both clocks, and is timed against core_clk
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The flow leaves scan_en free so that the shift paths get hold repair. It is static in functional
# operation and changes only in shift mode at 10 ns, where its setup is timed, so its setup is not timed here.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Resets are asserted and released asynchronously at the pins and pass through reset_sync, whose first stage
# takes the pin as an asynchronous input: bound the wire to one core_clk period and drop its hold check.
# The input delays only give the bound a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ref_clk [get_ports ref_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# core_clk and ref_clk are asynchronous. Every crossing is a synchronizer or data held stable until a synchronized
# request or acknowledge arrives at least two destination edges later, so each direction is bounded to one
# core_clk period, which keeps the bits of a held word within one destination edge, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
