# Port budgets as the top is given them, from the mean arrival of core_clk. They replace the 350 ps
# of upp_shard.sdc; the flow builds the shard to them and sign-off holds it to them. Shift mode gives
# the top 60% of the period, since a chain that leaves a shard through a lockup latch takes half of
# it there.
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 6000 [all_outputs]
} else {
  set_input_delay {*}$outside -max 480 [all_inputs -no_clocks]
  set_input_delay {*}$outside -max 590 [get_ports {op_valid op_data* core_rst_n scan_in* scan_en}]
  set_output_delay {*}$outside -max 690 [all_outputs]
}
