include = ["signoff/ila_top.limits.toml", "signoff/ila_top.ports.toml", "signoff/ila_top.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ila_top/1_synth.v"
odb = "build/ila_top/6_final.odb"
gds = "build/ila_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ila_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ila_top.shift.sdc"]

[[macro]]
name = "ila_engine"
lef = "build/ila_engine/ila_engine.lef"
gds = "build/ila_engine/6_final.gds"
lib = { slow = "build/ila_engine/ila_engine_ss.lib", typical = "build/ila_engine/ila_engine_tt.lib", fast = "build/ila_engine/ila_engine_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the block reset is an outside pin, asynchronous to clk, and reaches only the two-flop synchronizer in top_reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# power over the sustained full-rate window of the workload run, whose bench prints its bounds
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
