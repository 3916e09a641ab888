#!/usr/bin/env python3
"""Prove the partition's last netlist equal to its RTL with eqcheck."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_outputs(source, target, ports):
    """Copy a netlist with the named output ports turned into plain wires."""
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck: no output {port} in {source}")
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE for the RTL")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))
    strip_outputs(args.netlist, os.path.join(inputs, "netlist.v"), args.remove_port)

    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings"), "--threads", args.threads]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    for define in args.define:
        reference += ["-D", define]
    subprocess.run(reference + [os.path.abspath(path) for path in args.rtl], check=True)

    held = ", ".join(f"{name}: 0" for name in args.hold)
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{{held}}}
hints: ['in/hints']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: report.json
log_file: eqcheck.log
"""
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck: exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
