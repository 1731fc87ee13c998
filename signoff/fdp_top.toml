# ------------------------------------------------------------------------------
# fdp_top.toml
# Strip top sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/fdp_top.limits.toml", "signoff/fdp_top.$views.toml"]
design  = "designs/fdp_top.json"

# The partition's views: "placed" for a run on the placed or routed top,
# "blackbox" for the early check of the synthesized netlist. The top's
# build folder can be set for a run record of another build, and the flow
# variant ("swap", the final database with its threshold voltage swaps;
# "base", the routed database before them; "eco" for the trial repair round
# on the routed database, make fdp_top-eco).
[vars]
views = "placed"
work  = "build/flow/fdp_top"
stage = "swap"

# Layout and netlists from the flow
[files]
synth = "$work/results/asap7/fdp_top/base/1_2_yosys.v"
odb   = "$work/results/asap7/fdp_top/$stage/6_final.odb"
gds   = "$work/results/asap7/fdp_top/$stage/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fdp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdp_top.shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, released through fdp_rst_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_if.done", "u_csr_if.request"]
reason = "four-phase request and done of the register port, each through fdp_sync into the other domain (Ports and Registers, section 2.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_if.pin_we", "u_csr_if.pin_addr", "u_csr_if.pin_wdata"]
to     = ["u_csr_if.command_we", "u_csr_if.command_addr", "u_csr_if.command_wdata"]
reason = "held on reg_clk while the request is up, and loaded on core_clk through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_if.read_hold"]
to     = ["u_csr_if.csr_rdata"]
reason = "held on core_clk while done is up, and loaded on reg_clk only when the synchronized done arrives"

# Budgets in shift mode and of the scan pins
[[timing.port]]
name      = "link*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.05]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.05]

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
load_ff = 4

# Constant and unread AXI4 and register port bits
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
          "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
          "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "every burst is INCR of 32-byte beats, 1 to 4 beats, on a 32-byte aligned address (Ports and Registers, section 2.3)"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "register accesses are word-aligned, and the manager issues no exclusive access, and OKAY and EXOKAY count as success, so only bit 1 of a response is read (Ports and Registers, section 2.3)"

