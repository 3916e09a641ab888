#!/usr/bin/env python3
"""Netlist of the scan enable tree cases: 40 scan flops on scan_en, ten
behind a chain of two buffers and ten behind an inverter pair, as timing-driven
placement leaves the enable. --inverted puts one more flop behind a lone
inverter."""
import argparse

FLOPS = 40

parser = argparse.ArgumentParser()
parser.add_argument("--inverted", action="store_true")
args = parser.parse_args()

lines = [
    "// Written by tests/cases/scan_enable_tree/netlist.py",
    "module scan_tree_case (clk, rst_n, scan_en, scan_in, scan_out);",
    " input clk;",
    " input rst_n;",
    " input scan_en;",
    " input scan_in;",
    " output scan_out;",
    " wire chained0, chained1, flipped0, flipped1;",
]
lines.append(" wire " + ", ".join(f"q{i}" for i in range(FLOPS + 1)) + ";")
lines.append(" sg13g2_buf_1 chain0 (.A(scan_en), .X(chained0));")
lines.append(" sg13g2_buf_1 chain1 (.A(chained0), .X(chained1));")
lines.append(" sg13g2_inv_1 flip0 (.A(scan_en), .Y(flipped0));")
lines.append(" sg13g2_inv_1 flip1 (.A(flipped0), .Y(flipped1));")
count = FLOPS + (1 if args.inverted else 0)
if args.inverted:
    lines.append(" wire inverted;")
    lines.append(" sg13g2_inv_1 lone (.A(scan_en), .Y(inverted));")
for i in range(count):
    enable = "chained1" if i < 10 else "flipped1" if i < 20 else "inverted" if i == FLOPS else "scan_en"
    chain_in = "scan_in" if i == 0 else f"q{i - 1}"
    lines.append(f" sg13g2_sdfrbpq_1 flop{i} (.CLK(clk), .D(q{i}), .SCD({chain_in}), .SCE({enable}), "
                 f".RESET_B(rst_n), .Q(q{i}));")
lines.append(f" sg13g2_buf_1 scan_out_buffer (.A(q{count - 1}), .X(scan_out));")
lines.append("endmodule")
print("\n".join(lines))
