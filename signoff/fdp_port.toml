# ------------------------------------------------------------------------------
# fdp_port.toml
# Port channel partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/fdp_port.limits.toml"
design  = "designs/fdp_port.json"

# Layout and netlists from the flow. The routed level is signed off after its
# repair rounds on the routed database (variants eco1, eco2 and eco) and the
# move of its long clock leaf buffers (variant clock); each step is driven by
# sign-off's parasitics of the one before (-D stage=NAME).
[vars]
stage = "clock"

[files]
synth = "build/flow/fdp_port/results/asap7/fdp_port/base/1_2_yosys.v"
odb   = "build/flow/fdp_port/results/asap7/fdp_port/$stage/6_final.odb"
gds   = "build/flow/fdp_port/results/asap7/fdp_port/$stage/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fdp_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdp_port.shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Inputs the partition does not read
[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte offset within a 32-bit register; every register access is word-aligned (Ports and Registers, register map)"

[[allow]]
what   = "unread_input"
names  = ["port_id", "test_mode"]
reason = "port_id is a static strap that no register reports in this revision, and the partition has no reset synchronizer for test_mode to bypass, since its reset comes from the top's branch register"

# Port budgets of the partition, derived in the specification's budgets
[[timing.port]]
name      = "link_*"
input_ns  = [-0.02, 0.47]
output_ns = [-0.02, 0.47]

[[timing.port]]
name      = "host_*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name     = "port_id*"
input_ns = [0.0, 0.6]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2

