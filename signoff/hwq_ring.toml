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
