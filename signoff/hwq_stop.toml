include = "signoff/hwq_stop.limits.toml"
design = "designs/hwq_stop.json"

[files]
synth = "build/stop/1_synth.v"
odb = "build/stop/6_final.odb"
gds = "build/stop/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/hwq_stop_func.sdc", "flow/sdc/hwq_stop_mission.sdc", "flow/sdc/hwq_stop_ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/hwq_stop_mbist.sdc", "flow/sdc/hwq_stop_mission.sdc", "flow/sdc/hwq_stop_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hwq_stop_shift.sdc", "flow/sdc/hwq_stop_ports.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built by the flow after synthesis"

# Every port, clocks and reset too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Client port, abutted cluster on the north edge
[[timing.port]]
name = "client_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Ring between abutted stops: the ring register keeps a quarter of the cycle
[[timing.port]]
name = "ring_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 75.0]

# South pins from and to the top's stages in the south strip
[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "bist_*"
input_pct = [0.0, 60.0]

# scan_en fans out unregistered to every scan flop
[[timing.port]]
name = "scan_en"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Tied to constants by the top
[[timing.port]]
name = "stop_id*"
input_ns = [0.0, 0.1]

# Reset pin into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
reason = "rst_n is asynchronous at the pin and enters only the stop's reset synchronizer"

# Configuration write data above the widest register field
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]"]
reason = "no stop register has a field in bits 22 to 30; the bus carries the register port's full 32-bit word and bit 31 is the enable"
