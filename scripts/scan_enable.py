#!/usr/bin/env python3
"""Scan enable timing from the scan shift reports of flat timing, one line per level."""
import argparse
import re
import sys

from doc_tables import InputError, read_enable_tree, read_head, read_records


def read_report(path):
    lines = open(path).read().splitlines()
    head = re.fullmatch(r"design (\S+), mode (\S+), corner (\S+)", lines[0]) if lines else None
    if not head:
        raise InputError(f"{path}: no design line")
    design, mode, corner = head.groups()
    read_head(path, lines, design, "shift", corner)
    faults = [line for line in lines if line.startswith("FAIL")]
    if faults:
        raise InputError(f"{path}: {faults[0]}")
    if not any(re.match(r"(flat timing|timing of) .*: PASS\b", line) for line in lines):
        raise InputError(f"{path}: no PASS line")
    tree = read_enable_tree(path, lines)
    rows = read_records(path, lines, "scan enable")
    hierarchical = any(line.startswith("enable pin ") for line in lines)
    pins = read_records(path, lines, "enable pin") if hierarchical else {}
    levels = [name for name in rows if name not in ("flat", "other")]
    if hierarchical and "flat" not in rows:
        raise InputError(f"{path}: no flat line in the scan enable table")
    if design not in levels:
        raise InputError(f"{path}: no scan enable line for {design}'s own flops")
    for name in levels:
        if rows[name]["buffers"] == 0:
            raise InputError(f"{path}: scan enable reaches the {rows[name]['pins']} flops of {name} with no buffer tree")
    total = rows["flat" if hierarchical else design]
    if total["buffers"] != tree["buffers"]:
        raise InputError(f"{path}: {total['buffers']} buffers in the table but {tree['buffers']} in the tree")
    return {"design": design, "corner": corner, "tree": tree, "rows": rows, "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports in scan shift")
    args = parser.parse_args()

    errors = []
    lines = []
    for path in args.reports:
        try:
            report = read_report(path)
        except (InputError, OSError) as error:
            errors.append(str(error))
            continue
        tree = report["tree"]
        lines.append(f"scan enable {report['design']} {report['corner']}: {tree['port']} drives "
                     f"{tree['buffers']} buffers and inverters in {tree['levels']} levels")
        for name, row in report["rows"].items():
            lines.append(f"  {name:<12} {row['pins']:>6} pins {row['buffers']:>5} buffers, setup {row['setup']:+.3f} ns, "
                         f"hold {row['hold']:+.3f} ns, {row['min']:.3f} to {row['max']:.3f} ns from the port")
        for name, row in report["pins"].items():
            lines.append(f"  {name:<19} pin {row['min']:.3f} to {row['max']:.3f} ns from the port")
    print("\n".join(lines))
    if errors:
        print("\n".join(f"FAIL: scan enable: {error}" for error in errors))
        sys.exit(1)


if __name__ == "__main__":
    main()
