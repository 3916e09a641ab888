#!/usr/bin/env python3
"""Port budgets of the channel partition and the slack at each port group."""
# Only the generated blocks of the document are replaced.
import argparse
import re
import sys

from doc_tables import InputError, read_flat_report, read_ports, replace_blocks, rst_table


def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def read_groups(path):
    text = open(path).read()
    block = re.search(r"set port_block (\S+)", text)
    groups = re.findall(r'^\s*"([^"]+)"\s+(in|out)\s+\{([^}]*)\}', text, re.M)
    if not block or not groups:
        raise InputError(f"{path}: no port_block or port_groups")
    return block.group(1), [(name, way, patterns.split()) for name, way, patterns in groups]


def evaluate(expression, variables, where):
    def value(match):
        name = match.group(1)
        if name not in variables:
            raise InputError(f"{where}: ${name} is not set")
        return repr(variables[name])
    text = re.sub(r"\$(\w+)", value, expression)
    if not re.fullmatch(r"[\d.\s+\-*/()]+", text):
        raise InputError(f"{where}: cannot evaluate {expression}")
    return float(eval(text))


def term_value(term, variables, where):
    expr = re.fullmatch(r"\[expr \{(.*)\}\]", term)
    return evaluate(expr.group(1) if expr else term, variables, where)


def read_clock(path):
    variables = {}
    uncertainty = {}
    held = set()
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        match = re.fullmatch(r"set (\w+) (\S+)", line)
        if match:
            variables[match.group(1)] = term_value(match.group(2), variables, f"{path}:{number}")
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+)", line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"set_case_analysis [01] \[get_ports (\S+)\]", line)
        if match:
            held.add(match.group(1))
    if "clk_period" not in variables or set(uncertainty) != {"setup", "hold"}:
        raise InputError(f"{path}: no clk_period or no setup and hold uncertainty")
    return variables, uncertainty, held


def read_delays(path, variables):
    delays = []
    variables = dict(variables)
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        where = f"{path}:{number}"
        match = re.fullmatch(r"set (\w+) (\S+|\[expr \{.*\}\])", line)
        if match and not match.group(2).startswith("["):
            try:
                variables[match.group(1)] = term_value(match.group(2), variables, where)
            except InputError:
                pass
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$clk_ref -(max|min) (\S+|\[expr \{[^}]*\}\]) "
                             r"\[get_ports (\{[^}]*\}|\S+)\]", line)
        if not match:
            raise InputError(f"{where}: delay line not read: {line}")
        way = "in" if match.group(1) == "input" else "out"
        value = term_value(match.group(3), variables, where)
        patterns = match.group(4).strip("{}").split()
        delays.append({"line": number, "text": line, "way": way, "side": match.group(2),
                       "value": value, "patterns": [glob_regex(p) for p in patterns]})
    if not delays:
        raise InputError(f"{path}: no set_input_delay or set_output_delay line")
    return delays


def timed_modes(port, clocks):
    return [mode for mode, (_, _, held) in clocks.items() if port not in held]


def budgets(ports, groups, delays, clocks, sdc_name):
    rows = []
    claimed = set()
    for name, way, patterns in groups:
        members = [port for port in ports
                   if port[1] == way and any(glob_regex(p).match(bit) for p in patterns for bit in port[3])]
        if not members:
            raise InputError(f"port group {name} {way}: no port of the partition matches {' '.join(patterns)}")
        lines = {}
        for port in members:
            claimed.add(port[0])
            for bit in port[3]:
                found = {}
                for side in ("max", "min"):
                    covering = [d for d in delays if d["way"] == way and d["side"] == side
                                and any(p.match(bit) for p in d["patterns"])]
                    if len(covering) != 1:
                        raise InputError(f"{sdc_name}: {len(covering)} {side} delay lines cover {bit}, not one")
                    found[side] = covering[0]
                key = (found["max"]["line"], found["min"]["line"], tuple(timed_modes(port[0], clocks)))
                lines.setdefault(key, (found, []))
                names = lines[key][1]
                if port[2] not in names:
                    names.append(port[2])
        for (_, _, modes), (found, names) in lines.items():
            top = found["max"]["value"]
            # The shortest period of the modes that time the ports sets what the partition keeps
            inside = min((clocks[mode][0]["clk_period"] - top - clocks[mode][1]["setup"] for mode in modes), default=None)
            rows.append({"group": name, "way": way, "ports": ", ".join(names), "modes": ", ".join(modes) or "none",
                         "top": top, "inside": inside, "least": found["min"]["value"],
                         "lines": f"{found['max']['line']}, {found['min']['line']}",
                         "constraint": found["max"]["text"]})
    left = [port[0] for port in ports if port[0] not in claimed and port[0] != "clk"]
    if left:
        raise InputError(f"ports in no port group: {', '.join(left)}")
    return rows


def scan_enable_text(rows, clocks, reports, ports_sdc):
    """The paragraph and table of the ports that only scan shift times."""
    shift_only = [row for row in rows if row["modes"] == "shift"]
    if len(shift_only) != 1:
        raise InputError(f"{len(shift_only)} budget rows are timed in shift alone, not one (the scan enable)")
    row = shift_only[0]
    period = clocks["shift"][0]["clk_period"]
    alone = (reports["block shift setup"], reports["block shift hold"])
    flat = (reports["flat shift setup"], reports["flat shift hold"])
    design = next(iter(alone[0]["tables"]["scan enable"]))
    lines = row["lines"].split(", ")
    text = (f"``{row['ports']}`` is held at 0 in ``func`` and timed in ``shift`` alone, at the "
            f"{period:.3f} ns shift clock. Its budget ({ports_sdc}, lines {lines[0]} and {lines[1]}) gives the top "
            f"{row['top']:.3f} ns and leaves the partition {row['inside']:.3f} ns after the "
            f"{clocks['shift'][1]['setup']} ns setup uncertainty, with at least {row['least']:.3f} ns on the top's side. "
            f"The table gives its worst slack at the enable pins of the scan flops, setup at the slow corner and "
            f"hold at the fast corner, and its insertion delay from the port, the least at the fast corner and the "
            f"most at the slow corner, first for the partition alone from its own pin and then flat from the top's "
            f"port. The enable's tree has {alone[0]['tables']['enable tree']['buffers']} buffers and inverters in "
            f"the partition and {flat[0]['tables']['enable tree']['buffers']} in the whole design.")
    table_rows = []
    for label, (setup, hold), names in (("alone", alone, [design]),
                                        ("flat", flat, list(flat[0]["tables"]["scan enable"]))):
        for name in names:
            slow = setup["tables"]["scan enable"].get(name)
            fast = hold["tables"]["scan enable"].get(name)
            if slow is None or fast is None:
                raise InputError(f"{setup['path']} or {hold['path']}: no scan enable line for {name}")
            where = f"{name}, {label}" if label == "alone" or name != "flat" else "all, flat"
            table_rows.append([where, f"{slow['pins']:,}", f"{slow['buffers']:,}", f"{slow['setup']:+.3f}",
                               f"{fast['hold']:+.3f}", f"{fast['min']:.3f}", f"{slow['max']:.3f}"])
    table = rst_table(["Scan flops of", "Flops", "Buffers", "Setup ns", "Hold ns", "Insertion min ns",
                       "Insertion max ns"], table_rows)
    return text + "\n\n" + table


def slack_text(entry):
    value, where = entry
    if value == "held":
        return "tied" if "tie" in where else "constant"
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--clock-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--block-setup", required=True, help="partition alone, slow corner")
    parser.add_argument("--block-hold", required=True, help="partition alone, fast corner")
    parser.add_argument("--flat-setup", required=True, help="flat, func, slow corner")
    parser.add_argument("--flat-hold", required=True, help="flat, func, fast corner")
    parser.add_argument("--block-shift-setup", required=True, help="partition alone, shift, slow corner")
    parser.add_argument("--block-shift-hold", required=True, help="partition alone, shift, fast corner")
    parser.add_argument("--flat-shift-setup", required=True, help="flat, shift, slow corner")
    parser.add_argument("--flat-shift-hold", required=True, help="flat, shift, fast corner")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    errors = []
    def attempt(step, *arguments):
        try:
            return step(*arguments)
        except (InputError, OSError) as error:
            errors.append(str(error))

    block, groups = attempt(read_groups, args.groups) or (None, None)
    ports = attempt(read_ports, args.rtl, block) if block else None
    clock = attempt(read_clock, args.clock_sdc)
    shift = attempt(read_clock, args.shift_sdc)
    clocks = {"func": clock, "shift": shift} if clock and shift else None
    delays = attempt(read_delays, args.ports_sdc, clock[0] if clock else {})
    reports = {}
    for key, path, design, mode, corner, table in (
            ("block setup", args.block_setup, block, "func", "slow", "port group"),
            ("block hold", args.block_hold, block, "func", "fast", "port group"),
            ("flat setup", args.flat_setup, None, "func", "slow", "port group"),
            ("flat hold", args.flat_hold, None, "func", "fast", "port group"),
            ("block shift setup", args.block_shift_setup, block, "shift", "slow", "scan enable"),
            ("block shift hold", args.block_shift_hold, block, "shift", "fast", "scan enable"),
            ("flat shift setup", args.flat_shift_setup, None, "shift", "slow", "scan enable"),
            ("flat shift hold", args.flat_shift_hold, None, "shift", "fast", "scan enable")):
        reports[key] = attempt(read_flat_report, path, design, mode, corner, table)
    rows = None
    if ports and groups and clocks and delays:
        rows = attempt(budgets, ports, groups, delays, clocks, args.ports_sdc)
    scan_enable = None
    if rows and clocks and all(reports.values()):
        scan_enable = attempt(scan_enable_text, rows, clocks, reports, args.ports_sdc)
    measured = []
    if groups and all(reports[key] for key in ("block setup", "block hold", "flat setup", "flat hold")):
        for name, way, _ in groups:
            cells = []
            for key, side in (("block setup", "setup"), ("block hold", "hold"),
                              ("flat setup", "setup"), ("flat hold", "hold")):
                entry = reports[key]["tables"]["port group"].get((name, way, side))
                if entry is None:
                    errors.append(f"{reports[key]['path']}: no {side} line for port group {name} {way}")
                    entry = (0.0, "")
                cells.append(entry)
            held = [f"{reports[key]['tables']['port group'][(name, way, 'held')][1]} {label}"
                    for key, label in (("block setup", "alone"), ("flat setup", "flat"))
                    if (name, way, "held") in reports[key]["tables"]["port group"]]
            measured.append((name, way, cells, ", ".join(held) or "-"))
    if errors:
        sys.exit("\n".join(f"budgets: {error}" for error in errors))

    source = (f"Tables generated by ``make docs-update`` (scripts/budgets.py) from run {args.run}: "
              f"budgets from {args.ports_sdc}, {args.clock_sdc} and {args.shift_sdc}, partition slack from the timer "
              f"sessions on the partition alone with {', '.join(reports['block setup']['spefs'])} (setup) "
              f"and {', '.join(reports['block hold']['spefs'])} (hold), flat slack from "
              f"{reports['flat setup']['path']} and {reports['flat hold']['path']}, and the scan enable's from "
              f"{reports['block shift setup']['path']}, {reports['block shift hold']['path']}, "
              f"{reports['flat shift setup']['path']} and {reports['flat shift hold']['path']}.")
    budget_table = rst_table(
        ["Group", "Way", "Ports", "Timed in", "Top takes ns", "Partition keeps ns", "Top at least ns", "Lines",
         "Constraint (-max)"],
        [[row["group"], row["way"], row["ports"], row["modes"], f"{row['top']:.3f}",
          "-" if row["inside"] is None else f"{row['inside']:.3f}",
          f"{row['least']:.3f}", row["lines"], f"``{row['constraint']}``"] for row in rows])
    slack_table = rst_table(
        ["Group", "Way", "Partition setup ns", "Partition hold ns", "Flat setup ns", "Flat hold ns", "Held pins"],
        [[name, way] + [slack_text(cell) for cell in cells] + [held] for name, way, cells, held in measured])
    path_rows = []
    for name, way, cells, _ in measured:
        for side, cell in (("setup", cells[2]), ("hold", cells[3])):
            start, _, end = cell[1].partition(" to ")
            if cell[0] == "held":
                start, end = f"held by {cell[1]}", ""
            path_rows.append([name, way, side, f"``{start}``" if end else start, f"``{end}``" if end else "-"])
    path_table = rst_table(["Group", "Way", "Check", "Start point", "End point"], path_rows)

    try:
        replace_blocks(args.doc, {"source": source, "budgets": budget_table, "scan enable": scan_enable,
                                  "slack": slack_table, "paths": path_table})
    except (InputError, OSError) as error:
        sys.exit(f"budgets: {error}")
    print(f"budgets: {args.doc} written from run {args.run}")


if __name__ == "__main__":
    main()
