#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by kind: logic, with buffers and ties apart."""
import argparse
import re
import sys

KINDS = [
    ("macros", lambda name: not name.startswith("sg13g2_")),
    ("ties", lambda name: name.startswith("sg13g2_tie")),
    ("buffers", lambda name: re.match(r"sg13g2_(buf|dlygate)", name)),
    ("fill", lambda name: re.match(r"sg13g2_(fill|decap|antennanp)", name)),
    ("clock gates", lambda name: name.startswith("sg13g2_slgcp")),
    ("flip-flops", lambda name: re.match(r"sg13g2_s?dfrbp", name)),
    ("other logic", lambda name: True),
]


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        return re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    return re.findall(r"^\s*(sg13g2_\w+|RM_\w+|rudp_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    counts = {kind: 0 for kind, _ in KINDS}
    for name in masters(args.netlist):
        for kind, test in KINDS:
            if test(name):
                counts[kind] += 1
                break
    logic = counts["flip-flops"] + counts["clock gates"] + counts["other logic"]
    if not logic:
        sys.exit(f"count_cells: no cells found in {args.netlist}")
    print(f"{args.netlist}")
    print(f"  logic cells      {logic:7d}  (flip-flops {counts['flip-flops']}, clock gates {counts['clock gates']})")
    for kind in ("buffers", "ties", "fill", "macros"):
        print(f"  {kind:16s} {counts[kind]:7d}")


if __name__ == "__main__":
    main()
