include = "signoff/tsunami_sre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# Staging banks and descriptor queue
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/tsunami_sre.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/tsunami_sre.sdc"]
vars = { MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"
