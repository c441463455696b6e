include = "signoff/bfw.limits.toml"
design = "designs/bfw.json"

[files]
synth = "build/flow/bfw/results/asap7/bfw/base/1_2_yosys.v"
odb = "build/flow/bfw/results/asap7/bfw/base/6_final.odb"
gds = "build/flow/bfw/results/asap7/bfw/base/6_final.gds"

# Macro models: the kit's fakeram model ORs writes and fakeram7_256x32 ships a stub
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/bfw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_shift.sdc"]

# Scan chains are stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted by the flow after placement; functional mode holds scan_en and test_mode low"
