#!/usr/bin/env python3
"""Shape of a port's buffer tree at each stage, and the stage that made each cell."""
import argparse
import collections
import re
import sys


class TreeError(Exception):
    pass


def read_dump(path):
    cells, loads, nets = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["cell"] and len(fields) == 5:
                cells[fields[2]] = {"depth": int(fields[1]), "master": fields[3], "driver": fields[4]}
            elif fields[:1] == ["load"] and len(fields) == 6:
                loads.append({"depth": int(fields[1]), "inst": fields[2], "master": fields[3],
                              "pin": fields[4], "driver": fields[5]})
            elif fields[:1] == ["net"] and len(fields) == 5:
                nets.append({"depth": int(fields[1]), "driver": fields[2], "fanout": int(fields[3]),
                             "span": float(fields[4])})
            else:
                raise TreeError(f"{path}:{number}: line not read: {line.rstrip()}")
    if not nets:
        raise TreeError(f"{path}: the port drives nothing")
    return cells, loads, nets


def kind(name):
    """Name of a cell less its serial number, which tells the step that named it."""
    return re.sub(r"[\d_]+$", "", name.split("/")[-1]) or name


def longest_run(cells, children, chosen):
    """Most cells of the chosen names one after another on one path."""
    best = []
    for name in cells:
        if not chosen(name) or (cells[name]["driver"] in cells and chosen(cells[name]["driver"])):
            continue
        run = [name]
        while True:
            following = [child for child in children[run[-1]] if chosen(child)]
            if not following:
                break
            run.append(following[0])
        if len(run) > len(best):
            best = run
    return best


def report(level, stages):
    dumps = {stage: read_dump(path) for stage, path in stages}
    first = {}
    for stage, _ in stages:
        for name in dumps[stage][0]:
            first.setdefault(name, stage)
    last = stages[-1][0]
    cells, loads, nets = dumps[last]
    children = collections.defaultdict(list)
    for name, cell in cells.items():
        children[cell["driver"]].append(name)
    pins = collections.Counter(load["driver"] for load in loads)

    lines = []
    depths = [load["depth"] for load in loads]
    levels = max((cell["depth"] for cell in cells.values()), default=0)
    lines.append(f"{level} at {last}: {len(cells)} buffers and inverters in {levels} levels, "
                 f"{len(loads)} loads at depths {min(depths)} to {max(depths)}")
    lines.append(f"{'depth':>5} {'cells':>6} {'inv':>5} {'loads':>6}  made by")
    for depth in range(1, levels + 1):
        here = [name for name, cell in cells.items() if cell["depth"] == depth]
        inverters = sum(1 for name in here if "_inv_" in cells[name]["master"])
        origin = collections.Counter(f"{kind(name)}@{first[name]}" for name in here)
        held = sum(1 for load in loads if load["depth"] == depth)
        made = ", ".join(f"{count} {name}" for name, count in origin.most_common())
        lines.append(f"{depth:>5} {len(here):>6} {inverters:>5} {held:>6}  {made}")

    fanouts = collections.Counter(net["fanout"] for net in nets)
    lines.append("loads a net: " + ", ".join(f"{count} nets of {fanout}" for fanout, count in sorted(fanouts.items())))
    chained = sum(1 for name in cells if len(children[name]) == 1)
    lines.append(f"cells that drive exactly one other cell of the tree: {chained}")
    shapes = collections.Counter((len(children[name]), pins[name]) for name in cells)
    lines.append("commonest loads of a cell (cells, pins): " +
                 ", ".join(f"{count} x ({shape[0]}, {shape[1]})" for shape, count in shapes.most_common(4)))
    inverters = [name for name in cells if "_inv_" in cells[name]["master"]]
    paired = sum(1 for name in inverters if cells[name]["driver"] in cells
                 and "_inv_" in cells[cells[name]["driver"]]["master"])
    lines.append(f"inverters fed by an inverter: {paired} of {len(inverters)}")
    hold = longest_run(cells, children, lambda name: kind(name) == "hold")
    holds = sum(1 for name in cells if kind(name) == "hold")
    lines.append(f"hold cells: {holds}, longest run in series: {len(hold)}"
                 + (f" ({hold[0]} to {hold[-1]})" if hold else ""))
    origin = collections.Counter(f"{kind(name)}@{first[name]}" for name in cells)
    lines.append("made by: " + ", ".join(f"{count} {name}" for name, count in origin.most_common()))
    for (stage, _), (next_stage, _) in zip(stages, stages[1:]):
        before, after = dumps[stage][0], dumps[next_stage][0]
        added = collections.Counter(kind(name) for name in after.keys() - before.keys())
        removed = collections.Counter(kind(name) for name in before.keys() - after.keys())
        resized = sum(1 for name in before.keys() & after.keys() if before[name]["master"] != after[name]["master"])
        lines.append(f"{stage} to {next_stage}: added {dict(added) or 0}, removed {dict(removed) or 0}, "
                     f"resized {resized}")
    if cells:
        name = max(cells, key=lambda cell: cells[cell]["depth"])
        path = []
        while name in cells:
            path.append(name)
            name = cells[name]["driver"]
        lines.append("deepest path: " + " ".join(
            f"{step}({cells[step]['master'].replace('sg13g2_', '')},{len(children[step])}+{pins[step]})"
            for step in reversed(path)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("dumps", nargs="+", help="STAGE=FILE, earliest stage first")
    args = parser.parse_args()
    stages = []
    for entry in args.dumps:
        stage, sep, path = entry.partition("=")
        if not sep:
            parser.error(f"{entry} is not STAGE=FILE")
        stages.append((stage, path))
    try:
        print("\n".join(report(args.level, stages)))
    except (TreeError, OSError, ValueError) as error:
        print(f"FAIL: enable tree: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
