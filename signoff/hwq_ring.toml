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
gds = "build/stop/final/hwq_stop.gds"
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
