include = "signoff/upp_top.limits.toml"
design = "designs/upp_top.json"
patience = 4

# The flow's results and the partition's abstract and GDS; a run on other layouts names them with
# -D results=FOLDER, -D abstract=FOLDER and -D shard_gds=FILE.
[vars]
results = "build/upp_top/orfs/results/asap7/upp_top/base"
abstract = "build/upp_shard/abstract_eco"
shard_gds = "build/upp_shard/orfs/results/asap7/upp_shard/eco/6_final.gds"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
lef = "$abstract/upp_shard.lef"
gds = "$shard_gds"
lib = { slow = "$abstract/upp_shard_slow.lib", typical = "$abstract/upp_shard_typical.lib", fast = "$abstract/upp_shard_fast.lib" }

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
