include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 4

[files]
synth = "$build/rob_top/1_synth.v"
def = "$build/rob_top/6_final.def"
gds = "$build/rob_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

# The SRAMs' views without their power groups, so that the drop analysis counts only the stated SRAM power
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/tech/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "$build/tech/lib/fakeram7_256x32.lib" }

[[macro]]
name = "rob_slice"
lef = "$build/rob_slice/abstract/rob_slice.lef"
gds = "$build/rob_slice/6_final.gds"
lib = { slow = "$build/rob_slice/abstract/rob_slice_SS.lib", typical = "$build/rob_slice/abstract/rob_slice_TT.lib", fast = "$build/rob_slice/abstract/rob_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan ports in functional mode, where they carry no functional path (the constraints false-path them) but
# keep the host-side figures, so that no port is left without a delay. The specification gives them no
# functional budget; these are the design's.
[[timing.port]]
name = ["scan_in[29]", "scan_out[29]"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# The descriptor format leaves bits 63 to 48 zero.
[[allow]]
what = "constant_output"
names = ["descriptor*_data[48]", "descriptor*_data[49]", "descriptor*_data[50]", "descriptor*_data[51]", "descriptor*_data[52]", "descriptor*_data[53]", "descriptor*_data[54]", "descriptor*_data[55]", "descriptor*_data[56]", "descriptor*_data[57]", "descriptor*_data[58]", "descriptor*_data[59]", "descriptor*_data[60]", "descriptor*_data[61]", "descriptor*_data[62]", "descriptor*_data[63]"]
reason = "the descriptor format defines bits 63 to 48 as zero"

# The slave serves single 32-bit transfers at word addresses, so the byte address, size, burst, protection
# and the sequential bit of the transfer type are not needed, and no register has data bits 19 or 23 to 30.
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_burst", "ahb_prot", "ahb_trans[0]", "ahb_wdata[19]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]"]
reason = "single 32-bit transfers at word addresses; no register has those data bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset synchronizer: asserted asynchronously, released after two clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2"]
reason = "fabric reset synchronizer: asserted asynchronously, released after two fabric_clk edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["reset_stage1", "slice_reset_n", "lane_reset_n", "allocator_reset_n", "crossbar_reset_n", "network_reset_n", "read_reset_n", "east_reset_n", "control_reset_n", "spine_reset_n"]
reason = "these registers fan out the synchronized core reset, which falls asynchronously and rises only at a clk edge; a sample taken as it falls may settle a cycle late, while the reset is held for at least 16 cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_ready", "u_control.u_config_cdc.acknowledge", "u_control.u_config_cdc.holding_arm", "u_control.u_config_cdc.request", "u_control.u_status_cdc.acknowledge", "u_control.u_status_cdc.request"]
reason = "four-phase request and acknowledge levels and the core-up level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_cdc.holding"]
to = ["u_control.u_config_cdc.core_config"]
reason = "configuration word held without reset and loaded only while the handshake is idle, taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_cdc.snapshot"]
to = ["u_control.u_ahb_slave.ahb_rdata"]
reason = "snapshot loaded in the edge that raises the acknowledge, read only once the synchronized acknowledge shows no snapshot in flight"

# Build folder, which a run may point at a snapshot of the layouts
[vars]
build = "build"
