source /opt/signoff/sdc.tcl

# func, shift, or the flow's own mode when unset: func timing with scan_en left free, so that shift
# paths also get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only (0.7 V, 25 C). The kit's own cells are about 1.45 times slower at
# SS and 0.72 times as fast at FF than at TT, so its delays are scaled by those ratios: late at the
# slow corner, early at the fast one, and 10% elsewhere. The flow loads both corners in one session
# and takes both scalings, since late only binds setup and early only binds hold.
set role both
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set sram_late [expr {$role in {slow both} ? 1.45 : 1.10}]
set sram_early [expr {$role in {fast both} ? 0.72 : 0.90}]
set_timing_derate -late $sram_late -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early $sram_early -cell_delay [get_lib_cells */fakeram_256x128]

# scan enable
if {$mode eq "func"} {
  # functional mode holds the chains in capture
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode holds the chains in shift
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that the scan links get hold repair. It only switches with the
  # shift clock, so its own paths get the ten cycles that shift mode gives them.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# loads: every output drives a spine wire into a top register
set_load 10 [all_outputs]

# Port budgets. Inputs leave registers of the top one spine segment away (clock-to-output and up to
# about 150 um of buffered wire), and outputs are captured by registers of the top as far away. Each
# side gets 350 ps of the 1000 ps period, which leaves the shard 620 ps after uncertainty between a
# pin and its first or last register. Shift mode allows 40% of its period each way. The minimum input
# delay is the top register's fastest clock-to-output; outputs need no more than the top's own hold.
set outside [at_mean_arrival core_clk]
set input_max 350
set input_min 20
set output_max 350
if {$mode eq "shift"} {
  set input_max 4000
  set output_max 4000
}
# The flow asks 30 ps more hold of the inputs than sign-off does. On r17's routed partition sign-off
# read -8.1 ps at SS from op_data[0] into the operation queue, whose entries sit on a levelled gated
# branch 67 ps after the ports' reference; the flow's repair had left them within its 12 ps margin.
if {$mode eq "flow"} {
  set input_min -10
}
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $input_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
