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
