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

[[allow]]
what = "unread_input"
names = ["rsp_data[184]", "rsp_data[185]", "rsp_data[186]", "rsp_data[187]", "rsp_data[176]", "rsp_data[177]", "rsp_data[178]", "rsp_data[179]", "rsp_data[128]", "rsp_data[129]", "rsp_data[130]", "rsp_data[131]", "rsp_data[132]", "rsp_data[133]", "rsp_data[134]", "rsp_data[135]", "rsp_data[136]", "rsp_data[137]", "rsp_data[138]", "rsp_data[139]", "rsp_data[140]", "rsp_data[141]", "rsp_data[142]", "rsp_data[143]", "rsp_data[144]", "rsp_data[145]", "rsp_data[146]", "rsp_data[147]", "rsp_data[148]", "rsp_data[149]", "rsp_data[150]", "rsp_data[151]", "rsp_data[152]", "rsp_data[153]", "rsp_data[154]", "rsp_data[155]", "rsp_data[156]", "rsp_data[157]", "rsp_data[158]"]
reason = "the response bus carries the three response words whole; the engine reads status, channel, tag, local flag and result, and bits 187:184 and 158:128 are zero in the response format, while 179:176 hold the engine number, which the top has already decoded into rsp_valid"

# power over the sustained full-rate window of the workload run, whose bench prints its bounds
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
