include = "signoff/upp_top.limits.toml"
design = "designs/upp_top.json"
patience = 4

[files]
synth = "build/upp_top/orfs/results/asap7/upp_top/base/1_2_yosys.v"
odb = "build/upp_top/orfs/results/asap7/upp_top/base/6_final.odb"
gds = "build/upp_top/orfs/results/asap7/upp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/upp_top/upp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/upp_top/upp_top.sdc"]

# Scan ports carry no data in functional mode, where scan_en holds every chain in capture, and the
# locked budgets name none of them there. The shards time their scan pins in every mode, so the core
# chains keep a budget of 200 ps outside the block in func (flow/upp_top/upp_top.sdc).
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "upp_shard"
lef = "build/upp_shard/abstract/upp_shard.lef"
gds = "build/upp_shard/orfs/results/asap7/upp_shard/base/6_final.gds"
lib = { slow = "build/upp_shard/abstract/upp_shard_slow.lib", typical = "build/upp_shard/abstract/upp_shard_typical.lib", fast = "build/upp_shard/abstract/upp_shard_fast.lib" }

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_ss.lib", typical = "views/pvt_sensor_tt.lib", fast = "views/pvt_sensor_ff.lib" }
model = ["tb/models/pvt_sensor_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the shards' chain links are added by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the core_clk chains leave the shards' clock trees for the top's tree, added by the top's scan stitch"
