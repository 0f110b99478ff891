include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"
patience = 3

[files]
synth = "build/rob_slice/1_synth.v"
def = "build/rob_slice/6_final.def"
gds = "build/rob_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
