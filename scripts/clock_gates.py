#!/usr/bin/env python3
"""Per-gate clock gating report of a level, from the table that the layout stages write."""
import argparse
import sys

COLUMNS = ["gate", "registers", "slack_slow", "slack_fast", "lead_slow", "lead_fast", "skew_slow", "skew_fast"]
CORNERS = ("slow", "fast")


class TableError(Exception):
    pass


def read_table(path):
    """Header figures and one row per gate; any line that is not read is an error."""
    figures = {}
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                words = line[1:].split()
                if len(words) % 2:
                    raise TableError(f"{path}:{number}: figure line not read: {line}")
                figures.update(zip(words[0::2], words[1::2]))
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise TableError(f"{path}:{number}: columns are {fields}, not {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line}")
            row = {"gate": fields[0]}
            try:
                row["registers"] = int(fields[1])
                for name, value in zip(COLUMNS[2:], fields[2:]):
                    row[name] = float(value)
            except ValueError:
                raise TableError(f"{path}:{number}: value not read: {line}") from None
            rows.append(row)
    if header is None:
        raise TableError(f"{path}: no column line")
    for name in ("level", "stage", "clock_gates", "clock_buffers", "gated_buffers", "registers", "main_clock", "mean_insertion_slow", "mean_insertion_fast"):
        if name not in figures:
            raise TableError(f"{path}: figure {name} is missing")
    if int(figures["clock_gates"]) != len(rows):
        raise TableError(f"{path}: {figures['clock_gates']} gates announced, {len(rows)} rows")
    return figures, rows


def margin(row):
    """Least enable slack over both corners. The slack is taken with the tree's own clocks, so
    the gate's lead over its registers is already paid: a negative slack means that the slack
    before the tree was below the lead, and the group should have stayed ungated."""
    return min(row[f"slack_{corner}"] for corner in CORNERS)


def gate_line(row):
    flag = "  FLAGGED" if margin(row) < 0 else ""
    return (f"  {row['gate']:<48} {row['registers']:>4} {row['slack_slow']:>7.3f} {row['slack_fast']:>7.3f}"
            f" {row['lead_slow']:>6.3f} {row['lead_fast']:>6.3f} {row['skew_slow']:>7.3f} {row['skew_fast']:>7.3f}{flag}")


def report(figures, rows, count):
    lines = [
        f"{figures['level']} after {figures['stage']}: {len(rows)} clock gates, "
        f"{sum(row['registers'] for row in rows)} of {figures['registers']} registers gated, "
        f"{figures['clock_buffers']} clock buffers ({figures['gated_buffers']} of them behind gates)",
        f"  mean insertion delay of {figures['main_clock']} {float(figures['mean_insertion_slow']):.3f} ns slow, "
        f"{float(figures['mean_insertion_fast']):.3f} ns fast",
    ]
    if rows:
        most = max(row["registers"] for row in rows)
        lead = max(rows, key=lambda row: row["lead_slow"])
        skew = max(rows, key=lambda row: abs(row["skew_slow"]))
        lines.append(f"  most registers behind a gate {most}, largest lead {lead['lead_slow']:.3f} ns slow"
                     f" ({lead['gate']}), largest skew {skew['skew_slow']:+.3f} ns slow ({skew['gate']})")
    title = (f"  {'gate':<48} {'regs':>4} {'slack':>7} {'slack':>7} {'lead':>6} {'lead':>6} {'skew':>7} {'skew':>7}\n"
             f"  {'':<48} {'':>4} {'slow':>7} {'fast':>7} {'slow':>6} {'fast':>6} {'slow':>7} {'fast':>7}")
    lines += ["", "Least enable slack:", title]
    lines += [gate_line(row) for row in sorted(rows, key=margin)[:count]]
    lines += ["", "Largest skew against the mean, slow:", title]
    lines += [gate_line(row) for row in sorted(rows, key=lambda row: -abs(row["skew_slow"]))[:count]]
    flagged = [row for row in rows if margin(row) < 0]
    lines.append("")
    for row in flagged:
        lines.append(f"FLAGGED {row['gate']}: enable slack {row['slack_slow']:.3f} / {row['slack_fast']:.3f} ns"
                     f" with the tree's clocks, so below the gate's lead {row['lead_slow']:.3f} /"
                     f" {row['lead_fast']:.3f} ns before it (slow / fast)")
    lines.append(f"{figures['level']} {figures['stage']}: {len(flagged)} flagged of {len(rows)} gates")
    return "\n".join(lines), flagged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="reports/STAGE_gates.tsv of a level")
    parser.add_argument("--out", help="file for the report as well as standard output")
    parser.add_argument("--lines", type=int, default=10, help="gates listed under each heading")
    args = parser.parse_args()

    texts = []
    failed = False
    for path in args.tables:
        try:
            figures, rows = read_table(path)
        except (OSError, TableError) as error:
            texts.append(f"clock_gates: {error}")
            failed = True
            continue
        text, flagged = report(figures, rows, args.lines)
        texts.append(text)
        failed = failed or bool(flagged)
    output = "\n\n".join(texts)
    print(output)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
