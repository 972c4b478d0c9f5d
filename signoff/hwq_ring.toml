include = "signoff/hwq_ring.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ring/synth/hwq_ring.v"
odb = "build/ring/final/hwq_ring.odb"
gds = "build/ring/final/hwq_ring.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "hwq_stop"
lef = "build/stop/views/hwq_stop.lef"
gds = "build/stop/6_final.gds"
lib = { slow = "build/stop/views/hwq_stop_slow.lib", fast = "build/stop/views/hwq_stop_fast.lib", typical = "build/stop/views/hwq_stop_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/hwq_ring_func.sdc", "flow/sdc/hwq_ring_ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/hwq_ring_mbist.sdc", "flow/sdc/hwq_ring_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hwq_ring_shift.sdc", "flow/sdc/hwq_ring_ports.sdc"]

# Scan ports, driven and read by the tester in shift only
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = "client_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and static test inputs: drivers only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Scan flops, chains and the lockup latch are built by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the four top chains with their lockup latch and the stitching to the stops' chains are built by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_64"]
reason = "lockup latch of scan chain 64, between its ctl_clk flops and its clk flops, added by the flow"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
reason = "rst_n is asynchronous at the pin and enters the top's clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_stop*.rst_n"]
reason = "each stop takes rst_n into its own two-flop reset synchronizer, which the stop's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.u_sync.stage1"]
reason = "ctl_rst_n is asynchronous at the pin and enters the bridge's ctl_clk reset synchronizer"

# Register bridge between ctl_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge_level", "u_reg_bridge.request_level"]
reason = "the bridge's four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bus_addr", "u_reg_bridge.bus_wdata", "u_reg_bridge.bus_write", "u_cfg_bus.req_wdata"]
reason = "held request and read data: each side samples them only after the synchronized level that qualifies them has been seen"
