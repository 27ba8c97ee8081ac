import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    sys.exit(f"FAIL: {message}")


# NETLIST
def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        celltype, name, body = match.groups()
        if celltype in ("module", "input", "output", "inout", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body)
        yield celltype, name.lstrip("\\"), [(pin, net.lstrip("\\")) for pin, net in pins]


# Every cell from which a root can be reached, through flops as well
def fan_in(cells, roots):
    drivers = {}
    for celltype, name, pins in cells:
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = (celltype, name, pins)
    cone = {}
    pending = list(roots)
    seen = set(pending)
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None:
            continue
        celltype, name, pins = driver
        cone[name] = celltype
        for pin, net in pins:
            if pin not in OUTPUT_PINS and net not in seen:
                seen.add(net)
                pending.append(net)
    return cone


def netlist(arguments):
    text = open(arguments.source).read()

    if re.search(r"^\s*assign\s", text, re.M):
        fail("the fan-in search does not follow assign statements")

    flavours = set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", text, re.M))
    if flavours - {"R", "L", "SL"}:
        fail(f"cells of flavour {sorted(flavours - {'R', 'L', 'SL'})} have no model")

    # Icarus splits an SDF instance name at every dot, escaped or not, so the
    # dots inside escaped names become slashes here and in the SDF copy.
    before = set(re.findall(r"\\\S+", text))
    if len({name.replace(".", "/") for name in before}) != len(before):
        fail("escaped names collide once their dots become slashes")

    cells = list(instances(text))
    roots = []
    for controller, given in (("tclk", arguments.tclk_root), ("pclk", arguments.pclk_root)):
        if not given:
            mux = f"u_clock_reset.{controller}_controller.mode_mux.and_or"
            found = [dict(pins).get("Y") for _, name, pins in cells if name == mux]
            if len(found) != 1 or not found[0]:
                fail(f"no output of {mux} in {arguments.source}")
            given = found[0]
        if not re.fullmatch(r"\w+", given):
            fail(f"root net {given} is not a plain name")
        roots.append(given)

    cone = fan_in(cells, roots)
    with open(arguments.cone, "w") as file:
        for name, celltype in sorted(cone.items()):
            file.write(f"{name} {celltype}\n")

    text = re.sub(r"\\\S+", lambda name: name.group(0).replace(".", "/"), text)
    open(arguments.copy, "w").write(text)
    print(*roots)


# SDF
def maximum(triple, factor):
    values = [value for value in triple.split(":") if value]
    return float(values[-1]) * factor if values else None


def delay(value):
    return "()" if value is None else "({0:.6f}:{0:.6f}:{0:.6f})".format(value)


# Icarus takes no COND, so a pair that the STA wrote only under COND (the
# XOR and XNOR cells) gets the largest of its conditional delays.
def cell_paths(cell, factor):
    plain = {}
    conditional = {}
    lines = cell.split("\n")
    for index, line in enumerate(lines):
        found = re.match(r"\s*\(IOPATH (\(\w+ \S+\)|\S+) (\S+) (.*)\)\)?$", line)
        if not found:
            continue
        source, sink, values = found.groups()
        values = [maximum(value, factor) for value in re.findall(r"\(([^()]*)\)", values)]
        under_cond = index > 0 and lines[index - 1].lstrip().startswith("(COND")
        if not under_cond:
            plain[(source, sink)] = values
            continue
        merged = conditional.setdefault((source, sink), values)
        for position, value in enumerate(values):
            if position < len(merged) and value is not None:
                merged[position] = value if merged[position] is None else max(merged[position], value)
    for pair, values in conditional.items():
        plain.setdefault(pair, values)
    return plain


def sdf(arguments):
    text = open(arguments.source).read()
    scale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)", text)
    if not scale:
        fail(f"no TIMESCALE in {arguments.source}")
    factor = float(scale.group(1)) * UNITS[scale.group(2)]

    cone = dict(line.split() for line in open(arguments.cone))
    body = re.sub(r"\n\)\s*$", "", text)
    header, *cells = re.split(r"\n (?=\(CELL\n)", body)

    # Icarus reads every value in the time unit of the cell module, whatever
    # TIMESCALE says, and it needs the typical field, which the STA leaves
    # empty.
    header = header.replace(scale.group(0), "(TIMESCALE 1ns)")
    header = re.sub(r"\((VOLTAGE|TEMPERATURE) ([-0-9.]*:[-0-9.]*:[-0-9.]*)\)",
                    lambda item: "({0} {1:g}:{1:g}:{1:g})".format(item.group(1), maximum(item.group(2), 1.0)), header)

    kept = []
    annotated = set()
    paths = 0
    for cell in cells:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", cell).group(1).replace("\\", "")
        if instance not in cone:
            continue
        celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', cell).group(1)
        if celltype != cone[instance]:
            fail(f"{instance} is {celltype} in the SDF but {cone[instance]} in the netlist")
        plain = cell_paths(cell, factor)
        if not plain:
            continue
        lines = [f'(CELL\n  (CELLTYPE "{celltype}")',
                 "  (INSTANCE {})".format(re.sub(r"([^\w$])", r"\\\1", instance.replace(".", "/"))),
                 "  (DELAY\n   (ABSOLUTE"]
        for (source, sink), values in plain.items():
            lines.append(f"    (IOPATH {source} {sink} {' '.join(delay(value) for value in values)})")
        lines.append("   )\n  )\n )")
        kept.append("\n".join(lines))
        annotated.add(instance)
        paths += len(plain)

    # A tie cell has no arc. Any other cell of the fan-in without a delay
    # means that the SDF and the netlist don't belong together.
    missing = [name for name, celltype in cone.items() if name not in annotated and not celltype.startswith("TIE")]
    if missing:
        fail(f"{len(missing)} cells of the fan-in have no delay in the SDF, such as {missing[0]}")

    open(arguments.copy, "w").write("\n ".join([header] + kept) + "\n)\n")
    print(f"sdf: {len(kept)} cells of {len(cone)} in the fan-in of the roots, {paths} paths, "
          f"maximum delays scaled by {factor:g} to ns")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("netlist")
command.add_argument("source")
command.add_argument("copy")
command.add_argument("cone")
command.add_argument("--tclk-root", default="")
command.add_argument("--pclk-root", default="")
command.set_defaults(run=netlist)
command = commands.add_parser("sdf")
command.add_argument("source")
command.add_argument("copy")
command.add_argument("cone")
command.set_defaults(run=sdf)
arguments = parser.parse_args()
arguments.run(arguments)
