"""Reading the flat timing reports and writing generated tables into a document."""
import os
import re


class InputError(Exception):
    pass


def read_ports(path, module):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + module + r"\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no header of module {module}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?", line)
        if not match:
            raise InputError(f"{path}: port line not read: {line}")
        way = "in" if match.group(1) == "input" else "out"
        name = match.group(4)
        if match.group(2) is None:
            ports.append((name, way, name, [name]))
        else:
            high, low = int(match.group(2)), int(match.group(3))
            bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            ports.append((name, way, f"{name}[{high}:{low}]", bits))
    if not ports:
        raise InputError(f"{path}: module {module} has no ports")
    return ports


TABLE_ROWS = {
    "bus": re.compile(r"(?P<name>.+?)\s+(?P<side>setup|hold)\s+(?P<value>-?\d+\.\d+|-)\s+(?P<where>.*)"),
    "port group": re.compile(r"(?P<name>.+?)\s+(?P<way>in|out)\s+(?P<side>setup|hold|held)\s+"
                             r"(?:(?P<value>-?\d+\.\d+|held|-)\s+)?(?P<where>.*)"),
}

# Tables whose rows are records, keyed by their first column
NUMBER = r"-?\d+\.\d+"
RECORD_ROWS = {
    "scan enable": re.compile(rf"(?P<name>\S+)\s+(?P<pins>\d+)\s+(?P<buffers>\d+)\s+(?P<setup>{NUMBER})\s+"
                              rf"(?P<hold>{NUMBER})\s+(?P<min>{NUMBER})\s+(?P<max>{NUMBER})"),
    "enable pin": re.compile(rf"(?P<name>\S+)\s+(?P<min>{NUMBER})\s+(?P<max>{NUMBER})"),
}
ENABLE_TREE = re.compile(r"enable tree of (?P<port>\S+): (?P<buffers>\d+) buffers and inverters in "
                         r"(?P<levels>\d+) levels, at most (?P<widest>\d+) loads a net")


def table_lines(path, lines, table):
    start = next((index for index, line in enumerate(lines) if line.startswith(table + " ")), None)
    if start is None:
        raise InputError(f"{path}: no {table} table")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        rows.append(line)
    if not rows:
        raise InputError(f"{path}: the {table} table is empty")
    return rows


def read_records(path, lines, table):
    records = {}
    for line in table_lines(path, lines, table):
        match = RECORD_ROWS[table].fullmatch(line.strip())
        if not match:
            raise InputError(f"{path}: {table} line not read: {line}")
        fields = {key: value if key == "name" else float(value) if "." in value else int(value)
                  for key, value in match.groupdict().items()}
        if fields["name"] in records:
            raise InputError(f"{path}: {table} line repeats {fields['name']}")
        records[fields["name"]] = fields
    return records


def read_enable_tree(path, lines):
    found = [line for line in lines if line.startswith("enable tree ")]
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} enable tree lines, not one")
    match = ENABLE_TREE.fullmatch(found[0].strip())
    if not match:
        raise InputError(f"{path}: enable tree line not read: {found[0]}")
    return {key: value if key == "port" else int(value) for key, value in match.groupdict().items()}


def read_head(path, lines, design, mode, corner):
    head = re.fullmatch(r"design (\S+), mode (\S+), corner (\S+)", lines[0]) if lines else None
    if not head:
        raise InputError(f"{path}: no design line")
    if (design and head.group(1) != design) or head.group(2) != mode or head.group(3) != corner:
        raise InputError(f"{path}: is for {lines[0]}, not {design or 'the flat design'} {mode} {corner}")


def check_older(path, inputs):
    stamp = os.path.getmtime(path)
    for name in inputs:
        if not os.path.exists(name):
            raise InputError(f"{path}: its input {name} is missing")
        if os.path.getmtime(name) > stamp:
            raise InputError(f"{path} is older than its input {name}: run make flat-timing again")


def read_flat_report(path, design, mode, corner, *tables):
    lines = open(path).read().splitlines()
    read_head(path, lines, design, mode, corner)
    found = {}
    for table in tables:
        if table in RECORD_ROWS:
            found[table] = read_records(path, lines, table)
            if table == "scan enable":
                found["enable tree"] = read_enable_tree(path, lines)
            continue
        rows = {}
        for line in table_lines(path, lines, table):
            match = TABLE_ROWS[table].fullmatch(line.strip())
            if not match:
                raise InputError(f"{path}: {table} line not read: {line}")
            fields = match.groupdict()
            value = fields.get("value")
            if value == "-":
                raise InputError(f"{path}: {table} line without slack: {line}")
            key = (fields["name"], fields["way"], fields["side"]) if "way" in fields else (fields["name"], fields["side"])
            rows[key] = (value if value in (None, "held") else float(value), fields["where"])
        found[table] = rows
    netlists = next((line.split()[1:] for line in lines if line.startswith("netlists ")), None)
    parasitics = next((line for line in lines if line.startswith("parasitics ")), "")
    if not netlists:
        raise InputError(f"{path}: no netlists line")
    if not parasitics.startswith("parasitics extracted: "):
        raise InputError(f"{path}: parasitics are not the extracted ones: {parasitics or 'no parasitics line'}")
    spefs = []
    for item in parasitics[len("parasitics extracted: "):].split(", "):
        spef = item.split(" on ")[0]
        if spef not in spefs:
            spefs.append(spef)
    check_older(path, netlists + spefs)
    faults = [line for line in lines if line.startswith("FAIL")]
    if faults:
        raise InputError(f"{path}: {faults[0]}")
    verdict = [line for line in lines if re.match(r"(flat timing|timing of|clocks of) .*: (PASS|DONE)\b", line)]
    if not verdict:
        raise InputError(f"{path}: no PASS or DONE line")
    return {"path": path, "spefs": spefs, "netlists": netlists, "tables": found}


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def replace_blocks(path, blocks):
    text = open(path).read()
    for name, content in blocks.items():
        pattern = re.compile(r"(^\.\. begin generated " + re.escape(name) + r"\n).*?(^\.\. end generated "
                             + re.escape(name) + r"\n)", re.S | re.M)
        if not pattern.search(text):
            raise InputError(f"{path}: no block '.. begin generated {name}' ... '.. end generated {name}'")
        text = pattern.sub(lambda match: match.group(1) + "\n" + content + "\n\n" + match.group(2), text)
    with open(path, "w") as out:
        out.write(text)
