#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_check_cases.py
# Writes good and bad inputs for the design checks
# ------------------------------------------------------------------------------

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ==============================================================================
# Scan block
# ==============================================================================
# Two chains of six and five SDFH flops, each with a functional D input, a
# clock gate on the second chain and the stitcher's end cells.
def scan_block(cut=False, enable_on="net_se", slvt=0):
    lines = ["module chain_block (core_clk, scan_en, test_mode, func_in, func_out, scan_in, scan_out);",
             " input core_clk;", " input scan_en;", " input test_mode;", " input func_in;",
             " output func_out;", " input [1:0] scan_in;", " output [1:0] scan_out;",
             " wire net_se;", " wire gated_clk;", " wire func_net;"]
    cells = []
    cells.append(" BUFx2_ASAP7_75t_L se_buf (.A(scan_en), .Y(net_se));")
    cells.append(" ICGx1_ASAP7_75t_L u_icg (.CLK(core_clk), .ENA(func_in), .SE(net_se), .GCLK(gated_clk));")
    cells.append(" INVx1_ASAP7_75t_R func_inv (.A(func_in), .Y(func_net));")
    cells.append(" TAPCELL_ASAP7_75t_L tap_0 ();")
    for chain, (length, clock) in enumerate([(6, "core_clk"), (5, "gated_clk")]):
        lines.append(f" wire link_{chain}_0;")
        cells.append(f" BUFx2_ASAP7_75t_L scan_in_buf_{chain} (.A(scan_in[{chain}]), .Y(link_{chain}_0));")
        for stage in range(length):
            lines.append(f" wire link_{chain}_{stage + 1};")
            source = f"link_{chain}_{stage}"
            if cut and chain == 1 and stage == 3:
                source = "func_net"
            enable = enable_on if (chain == 0 and stage == 2) else "net_se"
            cells.append(f" SDFHx1_ASAP7_75t_L \\flop_{chain}_{stage}$_DFF_P_  (.CLK({clock}), .D(func_net), "
                         f".SE({enable}), .SI({source}), .QN(link_{chain}_{stage + 1}));")
        end = "INVx2_ASAP7_75t_L" if length % 2 else "BUFx2_ASAP7_75t_L"
        lines.append(f" wire scan_out_net_{chain};")
        cells.append(f" {end} scan_out_drv_{chain} (.A(link_{chain}_{length}), .Y(scan_out_net_{chain}));")
    for index in range(8):
        flavor = "SL" if index < slvt else "R"
        lines.append(f" wire spare_{index};")
        cells.append(f" NAND2x1_ASAP7_75t_{flavor} spare_gate_{index} (.A(func_in), .B(scan_en), .Y(spare_{index}));")
    body = lines + cells + [" assign func_out = link_0_3;",
                            " assign scan_out[0] = scan_out_net_0;",
                            " assign scan_out[1] = scan_out_net_1;",
                            "endmodule"]
    return "\n".join(body) + "\n"


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "checks", "selftest")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)

    write(os.path.join(build, "chain_good.v"), scan_block())
    write(os.path.join(build, "chain_cut.v"), scan_block(cut=True))
    write(os.path.join(build, "chain_enable_low.v"), scan_block(enable_on="func_in"))
    write(os.path.join(build, "chain_garbled.v"), scan_block().replace(" wire net_se;", " wire net_se\n oops here;"))
    write(os.path.join(build, "slvt_good.v"), scan_block(slvt=2))
    write(os.path.join(build, "slvt_high.v"), scan_block(slvt=8))

    # RTL copy with the reset of the AXI write address valid flop removed
    rtl = os.path.join(build, "rtl_no_awvalid_reset")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(rtl, "rtl"))
    path = os.path.join(rtl, "rtl", "fdp_axi_mgr.sv")
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.split() == ["aw_out_valid", "<=", "1'b0;"]]
    if len(hits) != 1:
        print(f"make_check_cases: expected one reset of aw_out_valid in rtl/fdp_axi_mgr.sv, found {len(hits)}")
        sys.exit(1)
    del lines[hits[0]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_check_cases: cases written to {build}")


if __name__ == "__main__":
    main()
