include = "signoff/hwq_stop.limits.toml"
design = "designs/hwq_stop.json"

[files]
synth = "build/stop/synth/hwq_stop.v"
odb = "build/stop/final/hwq_stop.odb"
gds = "build/stop/final/hwq_stop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/hwq_stop_func.sdc", "flow/sdc/hwq_stop_ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/hwq_stop_mbist.sdc", "flow/sdc/hwq_stop_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hwq_stop_shift.sdc", "flow/sdc/hwq_stop_ports.sdc"]
