include = "signoff/ldpc_dec.limits.toml"
design = "design.json"

# 100,000 cells and 23 macros: every tool gets four times its usual time
patience = 4

[files]
synth = "build/ldpc_dec/1_synth.v"
odb = "build/ldpc_dec/9_final.odb"
gds = "build/ldpc_dec/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so scan_out is rewired and scan_in gains loads"

[[fault]]
patch = "tests/faults/latency_read_stages.patch"
command = "make latency"
says = "LATENCY FAIL"
