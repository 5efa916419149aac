include = "signoff/upp_shard.limits.toml"
design = "designs/upp_shard.json"

# The flow's results: the synthesized netlist of the variant base, the layout of the variant that
# -D layout=NAME gives (base: the flow's routed layout; eco: its closing ECO, make upp_shard-eco, the
# sign-off layout that make signoff gives).
[vars]
flow = "build/upp_shard/orfs/results/asap7/upp_shard"
layout = "base"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout/6_final.odb"
gds = "$flow/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/upp_shard/upp_shard.sdc", "flow/upp_shard/upp_shard_drivers.sdc", "flow/upp_shard/upp_shard_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/upp_shard/upp_shard.sdc", "flow/upp_shard/upp_shard_drivers.sdc", "flow/upp_shard/upp_shard_budgets.sdc"]

# port budgets as the top is given them (flow/upp_shard/upp_shard_budgets.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.48]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["op_valid", "op_data*", "core_rst_n", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.02, 0.59]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches two chains after placement; the RTL ties scan_out low"
