#!/usr/bin/env python3
"""SRAM macros of a product's synthesized netlists against the counts that it must have."""
import argparse
import re
import sys


def instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_srams: {path}: {error.strerror}")
    counts = {}
    for master in re.findall(r"^\s*(RM_\w+|rudp_\w+)\s+\S+\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    if not re.search(r"^\s*module\s", text, re.M):
        sys.exit(f"check_srams: {path} holds no module")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--partition-module", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="MASTER=COUNT over the whole block")
    args = parser.parse_args()

    top = instances(args.top)
    partition = instances(args.partition)
    copies = top.pop(args.partition_module, 0)
    if not copies:
        sys.exit(f"check_srams: {args.top} places no {args.partition_module}")
    total = dict(top)
    for master, count in partition.items():
        total[master] = total.get(master, 0) + copies * count
    print(f"check_srams: {args.top} with {copies} x {args.partition_module} of {args.partition}")
    for master in sorted(total):
        print(f"  {master:36s} {top.get(master, 0):3d} at the top, {partition.get(master, 0)} in each partition, {total[master]} in all")

    expected = {}
    for item in args.expect:
        master, _, count = item.partition("=")
        expected[master] = int(count)
    faults = []
    for master in sorted(set(expected) | set(total)):
        if total.get(master, 0) != expected.get(master, 0):
            faults.append(f"{master}: {total.get(master, 0)} macros, expected {expected.get(master, 0)}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print("check_srams: PASS")


if __name__ == "__main__":
    main()
