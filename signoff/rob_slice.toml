include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"
patience = 3

[files]
synth = "$build/rob_slice/1_synth.v"
def = "$build/rob_slice/6_final.def"
gds = "$build/rob_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.sdc"]

# The SRAMs' views without their power groups, so that the drop analysis counts only the stated SRAM power
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/tech/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "$build/tech/lib/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Slice port budgets, derived from the top's in the slice's constraints: every slice port is registered on
# both sides of the edge, and the spine's register and wire take 500 ps of the 884 ps cycle.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: 2 ns of the 10 ns period each way, as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Build folder, which a run may point at a snapshot of the layouts
[vars]
build = "build"
