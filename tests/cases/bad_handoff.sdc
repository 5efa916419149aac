current_design upp_shard
set_units -time ps -capacitance fF
source flow/upp_shard/upp_shard_budgets.sdc
create_clock -name core_clk -period $period [get_ports {core_clk}]
if {$mode eq "shift"} { set_case_analysis 1 [get_ports {scan_en}] }
foreach port {op_valid op_data[0]} { set_input_delay 590 -clock core_clk [get_ports $port] }
set_output_delay [expr {1000 * 0.69}] -clock [get_clocks {core_clk}] [get_ports {op_credit}]
set_false_path -hold -from [list [get_ports {core_rst_n}] [get_ports {scan_en}]]
set_input_delay 480.0000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_core.state$_DFF_P_/CLK}] [get_ports {lkp_valid[0]}]
