#!/usr/bin/env python3
"""Splits sign-off's per-instance power table of a routed layout by SRAM, by
unit (registers, clock gates, logic) and by clock tree."""
import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FILL = re.compile(r"^(FILLER|DECAP|TAP)")


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule")):
            continue
        match = pattern.match(statement + ");" if not statement.endswith(")") else statement + ";")
        if not match:
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*)\s*\)", connections):
            nets = nets.strip("{} \n")
            pins[pin] = [net.strip().lstrip("\\") for net in nets.split(",") if net.strip()]
        instances[name] = (cell, pins)
    return instances


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if re.match(r"^(core|ring)_reset_pipe", name):
        return "resets"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--report", help="report.json of the same run, for its figures")
    parser.add_argument("--limits", required=True,
                        help="the level's limits, whose power.macro_mw sign-off adds to Liberty's power of each macro")
    parser.add_argument("--activity", help="the activity that the run annotated, for each SRAM's chip-enable duty")
    args = parser.parse_args()

    power = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {args.instances}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {args.instances} line {number} does not parse")
            power[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
    if not power:
        sys.exit(f"power_breakdown: {args.instances} holds no instance")

    instances = read_netlist(args.netlist)
    missing = [name for name, (cell, _) in power.items() if not FILL.match(cell) and name not in instances]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} powered instances are not in the netlist, e.g. {missing[:3]}")
    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    duty = {}
    if args.activity:
        for line in open(args.activity):
            match = re.match(r'set "::so::activity\((\S+)\.ce_in\)" \{(\S+) (\S+)\}', line)
            if match:
                duty[match.group(1)] = float(match.group(3))

    # CONNECTIVITY
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    # CLOCK AND SCAN-ENABLE TREES
    def tree_from(port, through_gates):
        found = set()
        open_nets = [port]
        while open_nets:
            net = open_nets.pop()
            for load in loads.get(net, []):
                cell, pins = instances[load]
                if load in found:
                    continue
                if TREE_CELL.match(cell) or (through_gates and cell.startswith("ICG")):
                    if not cell.startswith("ICG"):
                        found.add(load)
                    for pin, nets in pins.items():
                        if pin in OUTPUT_PINS:
                            open_nets.extend(nets)
        return found

    trees = {"clk": tree_from("clk", True), "ring_clk": tree_from("ring_clk", True),
             "scan_en": tree_from("scan_en", False)}
    group = {}
    for tree, members in trees.items():
        for name in members:
            group[name] = ("tree", tree)

    # UNITS
    # Registers, gates and macros carry their unit in their names. Logic and
    # repair buffers take the unit of the nearest register or macro that they
    # feed, found breadth first back from all of them at once.
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if name in group:
            continue
        unit = unit_of(name)
        if cell.startswith("fakeram"):
            group[name] = ("sram", name)
        elif SEQUENTIAL.match(cell):
            group[name] = ("registers", unit or "other")
        elif cell.startswith("ICG"):
            group[name] = ("gates", unit or "other")
        else:
            continue
        queue.append((name, unit or "other"))
    while queue:
        name, unit = queue.popleft()
        for pin, nets in instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in group:
                    continue
                group[driver] = ("logic", unit)
                queue.append((driver, unit))
    for name in instances:
        if name not in group:
            group[name] = ("logic", "ports")

    # TOTALS
    columns = ("internal", "switching", "leakage", "total")
    sums = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (cell, values) in power.items():
        if FILL.match(cell) and name not in instances:
            continue
        kind, key = group[name]
        sums[(kind, key)] = [a + b for a, b in zip(sums[(kind, key)], values)]
        counts[(kind, key)] += 1
        if kind in ("registers", "gates", "logic"):
            by_unit[key][kind] += values[3]

    total = sum(values[3] for _, values in power.values())
    if args.report:
        figures = json.load(open(args.report))["figures"]
        print("Sign-off figures (mW)")
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if key not in figures:
                sys.exit(f"power_breakdown: {args.report} has no figure {key}")
            print(f"  {key:24s} {figures[key]:8.3f}")
        print(f"  {'logic alone':24s} {figures['power_mw'] - figures['macro_power_mw']:8.3f}")
        print()

    print("SRAMs (mW): Liberty's internal, switching and leakage, the specification's figure, the total,")
    print("and the share of the run with the chip enable high")
    sram_total = 0.0
    for (kind, key), values in sorted(sums.items()):
        if kind != "sram":
            continue
        cell = instances[key][0]
        if cell not in macro_mw:
            sys.exit(f"power_breakdown: {args.limits} gives no power.macro_mw for {cell}")
        if args.activity and key not in duty:
            sys.exit(f"power_breakdown: {args.activity} has no activity for {key}/ce_in")
        extra = macro_mw[cell]
        sram_total += values[3] + extra
        print(f"  {key:34s} {cell:17s} {values[0]:7.3f} {values[1]:7.3f} {values[2]:7.3f} {extra:6.2f}"
              f" {values[3] + extra:7.3f}" + (f" {100 * duty[key]:6.1f}%" if args.activity else ""))
    print(f"  {'all SRAMs':52s} {sram_total:39.3f}")
    print()

    print("Units (mW): registers, clock gates, logic with its repair buffers")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = by_unit[unit]
        cells = sum(counts[(kind, unit)] for kind in ("registers", "gates", "logic"))
        print(f"  {unit:14s} {row['registers']:7.3f} {row['gates']:7.3f} {row['logic']:7.3f}"
              f" {sum(row.values()):8.3f}  ({counts[('registers', unit)]} registers, {cells} cells)")
    print()

    print("Trees (mW): buffers and inverters")
    for tree in trees:
        values = sums[("tree", tree)]
        print(f"  {tree:14s} {values[3]:7.3f}  ({counts[('tree', tree)]} cells)")
    print()
    print(f"Cells of the table, Liberty only: {total:.3f} mW; with the specification's macro figures: "
          f"{total + sum(macro_mw[instances[key][0]] for kind, key in sums if kind == 'sram'):.3f} mW")


if __name__ == "__main__":
    main()
