include = "signoff/upp_top.limits.toml"
design = "designs/upp_top.json"
patience = 4

# The flow's results: the synthesized netlist of the variant base, the layout of the variant that
# -D layout=NAME gives (base: the flow's routed layout; eco: its closing ECO, the sign-off layout that
# make signoff gives), and the partition's abstract and GDS, those of its closing ECO (-D
# abstract=FOLDER, -D shard_gds=FILE for others). The partition's timing views are those of its
# routed layout with each input's setup and hold constraints raised by what the on-chip derates cost it
# inside the partition (make upp_shard-abstract-signoff; -D views=FOLDER for others).
[vars]
flow = "build/upp_top/orfs/results/asap7/upp_top"
layout = "base"
abstract = "build/upp_shard/abstract"
views = "build/upp_shard/abstract_signoff"
shard_gds = "build/upp_shard/orfs/results/asap7/upp_shard/eco/6_final.gds"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout/6_final.odb"
gds = "$flow/$layout/6_final.gds"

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
lib = { slow = "$views/upp_shard_slow.lib", typical = "$views/upp_shard_typical.lib", fast = "$views/upp_shard_fast.lib" }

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

# Bits that the requirements' word formats fix: result bits [17:14] are zero, header bits [79:78]
# are reserved and unread.
[[allow]]
what = "constant_output"
names = ["res0_data[14]", "res0_data[15]", "res0_data[16]", "res0_data[17]",
         "res1_data[14]", "res1_data[15]", "res1_data[16]", "res1_data[17]"]
reason = "result word bits [17:14] are zero in the requirements' result format"

[[allow]]
what = "unread_input"
names = ["hdr0_data[78]", "hdr0_data[79]", "hdr1_data[78]", "hdr1_data[79]"]
reason = "header word bits [79:78] are reserved in the requirements' header format"

# Crossings between ref_clk and core_clk, all in the register port (rtl/top/upp_regport.sv): a
# request and acknowledge handshake through two-flop synchronisers, with the access held in ref_clk
# while core_clk uses it and the read data held in core_clk while ref_clk reads it. The resets are
# asserted asynchronously and released through their synchronisers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "core_clk's reset, released through its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_reset_sync.stage"]
reason = "ref_clk's reset, released through its two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_request", "u_regport.core_ack"]
reason = "the register port's request (ref_clk to core_clk) and acknowledge (core_clk to ref_clk), each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]"]
to = ["u_regport.u_core_state_sync.stage"]
reason = "core_clk's synchronised reset, read in ref_clk as the core's reset state (the status register)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_write", "u_regport.access_addr", "u_regport.access_wdata"]
reason = "the access, captured in ref_clk before the request is raised and held until it is acknowledged; core_clk uses it only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_data"]
to = ["u_regport.reg_rdata"]
reason = "read data, captured in core_clk before the acknowledge is raised and held until the request falls; ref_clk reads it only after the synchronised acknowledge"
