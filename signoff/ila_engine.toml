include = ["signoff/ila_engine.limits.toml", "signoff/ila_engine.ports.toml"]
design = "designs/ila_engine.json"

[files]
synth = "build/ila_engine/1_synth.v"
odb = "build/ila_engine/6_final.odb"
gds = "build/ila_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ila_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ila_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"
