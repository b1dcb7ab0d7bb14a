#!/usr/bin/env python3
"""Checks the hand-off views of a block against its netlist and the SDC's budget groups."""
import argparse
import csv
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SIDE_ORDER = ("north", "south", "east", "west")
PIN_ORDER_HEADER = ["name", "direction", "side", "layer", "x_um", "y_um"]
BIT = re.compile(r"^(.*)\[(\d+)\]$")
failures = []


def fail(message):
    failures.append(f"check_views: FAIL {message}")


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None


# NETLIST
def netlist_ports(path, top):
    """{bit: direction} of the top module's port declarations."""
    text = read_text(path)
    if text is None:
        return None
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        fail(f"{path.name}: no module {top}")
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path.name}: module {top} declares no ports")
        return None
    return ports


# LEF
def lef_view(path):
    """Macro name, size and {bit: (direction, layer, x, y)} of the signal pins."""
    text = read_text(path)
    if text is None:
        return None
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layer = re.search(r"\bLAYER\s+(\S+)", body)
        rect = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        centre = (None, None)
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        pins[name.replace("\\", "")] = (direction.group(1).lower() if direction else "none",
                                        layer.group(1) if layer else None, *centre)
    return {
        "macro": macro.group(1) if macro else None,
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
    }


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(value) for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1
        else:
            raise ValueError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def table_values(group):
    values = []
    for kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
        for table in group.children(kind):
            for row in table.attributes.get("values", []):
                values.extend(float(value) for value in row.split(",") if value.strip())
    return values


def liberty_view(path, top):
    """{bit: {direction, clock, arcs}} of the model's cell, arcs as (related pin, type, values)."""
    text = read_text(path)
    if text is None:
        return None
    try:
        root = parse_liberty(text)
    except ValueError as error:
        fail(f"{path.name}: cannot parse the Liberty file ({error})")
        return None
    cells = [cell for library in root.children("library") for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        fail(f"{path.name}: {len(cells)} cells named {top}")
        return None
    types = {}
    for library in root.children("library"):
        for kind in library.children("type"):
            types[kind.args[0]] = kind.attributes

    def arcs(group):
        return [(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"),
                 table_values(timing)) for timing in group.children("timing")]

    def port(group, inherited):
        return {
            "direction": group.attributes.get("direction", inherited.get("direction", "none")),
            "clock": group.attributes.get("clock", "false") == "true",
            "arcs": inherited.get("arcs", []) + arcs(group),
        }

    ports = {}
    cell = cells[0]
    for pin in cell.children("pin"):
        ports[pin.args[0]] = port(pin, {})
    for bus in cell.children("bus"):
        name = bus.args[0]
        inherited = {"direction": bus.attributes.get("direction", "none"), "arcs": arcs(bus)}
        members = bus.children("pin")
        for pin in members:
            ports[pin.args[0]] = port(pin, inherited)
        if not members:
            kind = types.get(bus.attributes.get("bus_type"), {})
            if "bit_from" not in kind or "bit_to" not in kind:
                fail(f"{path.name}: bus {name} has no pins and no type")
                continue
            low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = port(Group("pin", []), inherited)
    return ports


# PIN ORDER
def pin_order_view(path):
    """Rows of the pin order, in file order."""
    text = read_text(path)
    if text is None:
        return None
    reader = csv.reader(text.splitlines())
    header = next(reader, None)
    if header != PIN_ORDER_HEADER:
        fail(f"{path.name}: header {header}, expected {PIN_ORDER_HEADER}")
        return None
    rows = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(PIN_ORDER_HEADER):
            fail(f"{path.name}: line {number} has {len(row)} fields")
            continue
        name, direction, side, layer, x, y = row
        try:
            rows.append((name, direction, side, layer, float(x), float(y)))
        except ValueError:
            fail(f"{path.name}: line {number} has no coordinates")
    return rows


# CONSTRAINTS
def sdc_view(path):
    """{clock: port}, {(clock, budget): [ports]} of the input and output delays, late side, and the ports held by case analysis."""
    text = read_text(path)
    if text is None:
        return None
    text = text.replace("\\\n", " ")
    clocks = {}
    for name, ports in re.findall(r"^create_clock\s+-name\s+(\S+).*?\[get_ports \{([^}]*)\}\]", text, re.MULTILINE):
        clocks[name] = ports.split()[0]
    budgets = {"input": defaultdict(list), "output": defaultdict(list)}
    for kind, line in re.findall(r"^set_(input|output)_delay\s+(.*)$", text, re.MULTILINE):
        if " -min" in line and " -max" not in line:
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        value = re.match(r"([-\d.]+)", line)
        if not clock or not value:
            continue
        for ports in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
            for name in ports.split():
                key = (clock.group(1), float(value.group(1)))
                if name not in budgets[kind][key]:
                    budgets[kind][key].append(name)
    held = set()
    for ports in re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports \{([^}]*)\}\]", text, re.MULTILINE):
        held.update(ports.split())
    return clocks, budgets, held


# COMPARISON
def buses(bits):
    found = defaultdict(set)
    for bit in bits:
        base, index = split_bit(bit)
        found[base].add(index)
    return found


def describe(indices):
    if indices == {None}:
        return "1 bit"
    return f"{len(indices)} bits"


def compare_ports(label, reference, view):
    """view: {bit: direction}; fails on missing, extra, narrower or wider ports and on directions."""
    expected = buses(reference)
    found = buses(view)
    for base, indices in sorted(expected.items()):
        if base not in found:
            fail(f"{label}: port {base} missing")
        elif found[base] != indices:
            fail(f"{label}: {base} has {describe(found[base])}, the netlist {describe(indices)}")
    for base in sorted(set(found) - set(expected)):
        fail(f"{label}: port {base} is not in the netlist")
    turned = defaultdict(list)
    for bit, direction in view.items():
        if bit in reference and direction != reference[bit]:
            turned[(split_bit(bit)[0], direction, reference[bit])].append(bit)
    for (base, direction, wanted), bits in sorted(turned.items()):
        count = f" ({len(bits)} bits)" if len(bits) > 1 else ""
        fail(f"{label}: {base} is {direction}, the netlist has {wanted}{count}")


def short_names(ports):
    names = []
    for base, indices in buses(ports).items():
        if indices == {None}:
            names.append(base)
        elif len(indices) == 1:
            names.append(f"{base}[{min(indices)}]")
        else:
            names.append(f"{base}[{max(indices)}:{min(indices)}]")
    return ", ".join(names)


def figure(values, pick):
    return f"{pick(values):8.1f}" if values else f"{'-':>8}"


def spread(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "-"


def check_model(label, model, reference, constraints, scan_enable, inputs, outputs, enables):
    clocks, budgets, held = constraints
    compare_ports(label, reference, {bit: entry["direction"] for bit, entry in model.items()})
    for clock, port in sorted(clocks.items()):
        if port in model and not model[port]["clock"]:
            fail(f"{label}: {port} is not marked as a clock")

    # Scan enable
    # Where the mode leaves it free, the chip's test timing needs its setup and
    # hold against every clock that the SDC gives it an input delay on.
    if scan_enable not in held:
        enable_clocks = sorted({clock for (clock, _), ports in budgets["input"].items() if scan_enable in ports})
        if not enable_clocks:
            fail(f"{label}: the SDC gives {scan_enable} no input delay and no constant")
        for clock in enable_clocks:
            clock_port = clocks.get(clock, clock)
            arcs = [arc for arc in model.get(scan_enable, {}).get("arcs", []) if arc[0] == clock_port]
            setup = [value for arc in arcs if arc[1].startswith("setup_") for value in arc[2]]
            hold = [value for arc in arcs if arc[1].startswith("hold_") for value in arc[2]]
            for kind, values in (("setup", setup), ("hold", hold)):
                if not values:
                    fail(f"{label}: {scan_enable} has no {kind} arc to {clock_port}")
            enables.append(f"{label:<24} {clock:<9}{spread(setup):>18}{spread(hold):>18}")

    for (clock, budget), ports in sorted(budgets["input"].items()):
        clock_port = clocks.get(clock, clock)
        setup, hold, timed = [], [], 0
        for name in ports:
            arcs = [arc for arc in model.get(name, {}).get("arcs", []) if arc[0] == clock_port]
            setups = [arc for arc in arcs if arc[1].startswith("setup_")]
            timed += bool(setups)
            setup.extend(value for arc in setups for value in arc[2])
            hold.extend(value for arc in arcs if arc[1].startswith("hold_") for value in arc[2])
        if not timed:
            fail(f"{label}: no setup arc to {clock_port} at any input of the {clock} {budget:g} ps group ({short_names(ports)})")
        inputs.append(f"{label:<24} {clock:<9}{budget:7g} {timed:>4}/{len(ports):<4}"
                      f"{figure(setup, max)}{figure(hold, max)}  {short_names(ports)}")

    for (clock, budget), ports in sorted(budgets["output"].items()):
        clock_port = clocks.get(clock, clock)
        delays, timed = [], 0
        for name in ports:
            arcs = [arc for arc in model.get(name, {}).get("arcs", [])
                    if arc[0] == clock_port and arc[1] in ("rising_edge", "falling_edge")]
            timed += bool(arcs)
            delays.extend(value for arc in arcs for value in arc[2])
        outputs.append(f"{label:<24} {clock:<9}{budget:7g} {timed:>4}/{len(ports):<4}"
                       f"{figure(delays, min)}{figure(delays, max)}  {short_names(ports)}")


def die_size(path):
    units = None
    try:
        with open(path) as channel:
            for line in channel:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match and units:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    return ((x1 - x0) / units, (y1 - y0) / units)
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None
    fail(f"{path}: no UNITS and DIEAREA ahead of the components")
    return None


def check_lef(label, lef, reference, top, die):
    if lef["macro"] != top:
        fail(f"{label}: macro {lef['macro']}, not {top}")
    if lef["size"] is None:
        fail(f"{label}: no SIZE")
    elif die is not None and any(abs(have - want) > 0.0005 for have, want in zip(lef["size"], die)):
        fail(f"{label}: SIZE {lef['size'][0]:g} x {lef['size'][1]:g} um, the die is {die[0]:g} x {die[1]:g} um")
    compare_ports(label, reference, {bit: pin[0] for bit, pin in lef["pins"].items()})


def check_pin_order(label, rows, reference, lef):
    for name, count in sorted(Counter(row[0] for row in rows).items()):
        if count > 1:
            fail(f"{label}: {name} has {count} rows")
    compare_ports(label, reference, {row[0]: row[1] for row in rows})
    keys = []
    for name, direction, side, layer, x, y in rows:
        if side not in SIDE_ORDER:
            fail(f"{label}: {name} on side {side}")
            continue
        keys.append((SIDE_ORDER.index(side), x if side in ("north", "south") else y))
        if lef and name in lef["pins"]:
            _, lef_layer, lef_x, lef_y = lef["pins"][name]
            if lef_layer != layer or lef_x is None or abs(lef_x - x) > 0.0015 or abs(lef_y - y) > 0.0015:
                fail(f"{label}: {name} at {x:.3f} {y:.3f} on {layer}, the LEF at {lef_x} {lef_y} on {lef_layer}")
    if keys != sorted(keys):
        fail(f"{label}: rows are not sorted by side ({', '.join(SIDE_ORDER)}) and then position")


def check_manifest(folder):
    path = folder / "MANIFEST.csv"
    text = read_text(path)
    if text is None:
        return
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != ["file", "bytes", "sha256", "content", "commit", "run"]:
        fail(f"{path.name}: header is {rows[0] if rows else 'missing'}")
        return
    listed = set()
    for row in rows[1:]:
        if len(row) != 6:
            fail(f"{path.name}: line {row} has {len(row)} fields, not 6")
            continue
        name, size, sha, content, commit, run = row
        listed.add(name)
        target = folder / name
        if not target.is_file():
            fail(f"{path.name}: {name} is listed but not delivered")
            continue
        if int(size) != target.stat().st_size:
            fail(f"{path.name}: {name} has {target.stat().st_size} bytes, the manifest says {size}")
        if hashlib.sha256(target.read_bytes()).hexdigest() != sha:
            fail(f"{path.name}: {name} does not match its digest")
        if not content:
            fail(f"{path.name}: {name} has no content description")
        if not re.fullmatch(r"[0-9a-f]{40}", commit):
            fail(f"{path.name}: {name} names commit '{commit}', not a clean commit")
        if not re.fullmatch(r"r\d+", run):
            fail(f"{path.name}: {name} names run '{run}', not a run record")
    for target in sorted(folder.iterdir()):
        if target.name != path.name and target.is_file() and target.name not in listed:
            fail(f"{path.name}: {target.name} is delivered but not listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--top", default="arbutus_dsc")
    parser.add_argument("--corner", dest="corners", action="append", help="corner of a timing model in mode func; ss and ff unless given")
    parser.add_argument("--shift-corner", dest="shift_corners", action="append", default=[],
                        help="corner of a timing model in mode shift")
    parser.add_argument("--scan-enable", default="scan_en", help="port that the SDC of a mode holds constant or the models time")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF, for the die")
    parser.add_argument("--manifest", action="store_true", help="the folder is a hand-off package with MANIFEST.csv")
    args = parser.parse_args()

    args.corners = args.corners or ["ss", "ff"]
    models = [("func", corner, f"{args.top}_{corner}.lib") for corner in args.corners]
    models += [("shift", corner, f"{args.top}_shift_{corner}.lib") for corner in args.shift_corners]
    folder = args.views
    netlist = folder / f"{args.top}.v"
    reference = netlist_ports(netlist, args.top)

    # Each model is checked against the SDC of its own mode
    modes = dict.fromkeys(["func"] + [model[0] for model in models])
    constraints = {mode: sdc_view(folder / f"{args.top}_{mode}.sdc") for mode in modes}
    if reference is None or None in constraints.values():
        print("\n".join(failures))
        sys.exit(1)
    for mode, (clocks, budgets, _) in constraints.items():
        if not clocks:
            fail(f"{args.top}_{mode}.sdc: no clock on a port")
        if not budgets["input"]:
            fail(f"{args.top}_{mode}.sdc: no input delay")

    lef_path = folder / f"{args.top}.lef"
    lef = lef_view(lef_path)
    if lef:
        check_lef(lef_path.name, lef, reference, args.top, die_size(args.def_path))

    inputs, outputs, enables = [], [], []
    for mode, corner, name in models:
        model = liberty_view(folder / name, args.top)
        if model is not None:
            check_model(name, model, reference, constraints[mode], args.scan_enable, inputs, outputs, enables)

    rows = pin_order_view(folder / "pin_order.csv")
    if rows is not None:
        check_pin_order("pin_order.csv", rows, reference, lef)

    if args.manifest:
        check_manifest(folder)

    widths = buses(reference)
    print(f"check_views: {folder}, {len(reference)} port bits in {len(widths)} ports of {netlist.name}")
    print("")
    print("# input budget groups: worst setup and hold constraint over each model's tables, ps")
    print(f"{'model':<24} {'clock':<9}{'budget':>7} {'arcs':>9}{'setup':>8}{'hold':>8}  ports")
    print("\n".join(inputs))
    print("")
    print("# output budget groups: clock to output over each model's tables, ps")
    print(f"{'model':<24} {'clock':<9}{'budget':>7} {'arcs':>9}{'least':>8}{'most':>8}  ports")
    print("\n".join(outputs))
    print("")
    print(f"# {args.scan_enable} where its mode leaves it free: setup and hold constraint over each model's tables, ps")
    print(f"{'model':<24} {'clock':<9}{'setup':>18}{'hold':>18}")
    print("\n".join(enables))
    print("")
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print(f"check_views: PASS, {len(reference)} port bits agree in the LEF, {len(models)} models and the pin order")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, IndexError, KeyError) as error:
        print("\n".join(failures + [f"check_views: FAIL cannot check the views ({error!r})"]))
        sys.exit(1)
