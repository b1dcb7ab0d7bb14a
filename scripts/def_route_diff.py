#!/usr/bin/env python3
"""Compares the routing of every net between two DEFs of one block and sorts the changed nets by cause."""
import argparse
import csv
import re
import sys
from collections import Counter

SCAN_PINS = {"SI", "SE"}


class ParseError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = set()
        self.elements = Counter()
        self.length = 0
        self.vias = 0
        self.box = None

    def extend(self, x, y):
        if self.box is None:
            self.box = [x, y, x, y]
        else:
            self.box = [min(self.box[0], x), min(self.box[1], y), max(self.box[2], x), max(self.box[3], y)]


def fail(path, number, message):
    raise ParseError(f"{path}:{number}: {message}")


# LEF PIN DIRECTIONS AND VIAS
def read_lef(paths):
    directions = {}
    vias = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and macro is None:
                    vias.add(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, vias


# DEF SECTIONS
def read_def(path, vias):
    vias = set(vias)
    components = {}
    ports = {}
    nets = {}
    supplies = {}
    places = {}
    section = None
    net = None
    port = None
    supply = None
    number = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and words[3] != "1000":
                    fail(path, number, "distances are taken as 1000 units a micron")
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if net is not None:
                    fail(path, number, f"net {net.name} has no closing ';'")
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    vias.add(words[1])
            elif section == "COMPONENTS":
                if words[0] != "-" or words[-1] != ";":
                    fail(path, number, "component not on one line")
                components[words[1]] = words[2]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    supply = supplies.setdefault(words[1], Counter())
                elif supply is None:
                    fail(path, number, "special wiring outside a net")
                supply[" ".join(words)] += 1
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            else:
                net = read_net_line(path, number, words, net, nets, vias)
    if section is not None:
        fail(path, number, f"section {section} has no END")
    if not nets:
        fail(path, number, "no NETS section")
    return components, places, ports, nets, supplies


def read_net_line(path, number, words, net, nets, vias):
    if words[0] == "-":
        if net is not None:
            fail(path, number, f"net {net.name} has no closing ';'")
        net = Net(words[1])
        if net.name in nets:
            fail(path, number, f"net {net.name} twice")
        nets[net.name] = net
        words = words[2:]
    elif net is None:
        fail(path, number, "line outside a net")

    closed = bool(words) and words[-1] == ";"
    if closed:
        words = words[:-1]

    if words[:2] == ["+", "ROUTED"]:
        add_element(path, number, net, words[2:], vias)
    elif words[:1] == ["NEW"]:
        add_element(path, number, net, words[1:], vias)
    else:
        read_connections(path, number, net, words)
    return None if closed else net


def read_connections(path, number, net, words):
    position = 0
    while position < len(words):
        word = words[position]
        if word == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                fail(path, number, f"connection of {net.name} not understood")
            net.pins.add((words[position + 1], words[position + 2]))
            position += 4
        elif word == "+" and position + 1 < len(words) and words[position + 1] == "USE":
            net.use = words[position + 2]
            position += 3
        elif word == "+" and position + 1 < len(words) and words[position + 1] == "NONDEFAULTRULE":
            position += 3
        else:
            fail(path, number, f"'{word}' in net {net.name} not understood")


# ROUTING ELEMENTS
# An element is a layer followed by points, a patch or a via. The element text
# is compared as it stands; its length and vias are only reported.
def add_element(path, number, net, words, vias):
    if not words:
        fail(path, number, f"empty routing element in {net.name}")
    net.elements[" ".join(words)] += 1
    position = 1
    if position < len(words) and words[position] == "TAPER":
        position += 1
    points = []
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            if close - position not in (3, 4):
                fail(path, number, f"point of {net.name} not understood")
            x, y = words[position + 1], words[position + 2]
            previous = points[-1] if points else None
            if "*" in (x, y) and previous is None:
                fail(path, number, f"'*' without a point before it in {net.name}")
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            position = close + 1
        elif word == "RECT":
            if position + 6 >= len(words) or words[position + 1] != "(" or words[position + 6] != ")":
                fail(path, number, f"patch of {net.name} not understood")
            position += 7
        elif word in vias and position == len(words) - 1:
            net.vias += 1
            position += 1
        else:
            fail(path, number, f"'{word}' in the routing of {net.name} not understood")
    for start, end in zip(points, points[1:]):
        net.length += abs(end[0] - start[0]) + abs(end[1] - start[1])
    for x, y in points:
        net.extend(x, y)


# SCAN NETS
# A scan net feeds only SI and SE pins, directly or through buffers whose own
# output is a scan net (the scan enable tree, the buffers on long scan links).
def scan_nets(nets, components, ports, directions):
    loads = {}
    buffer_outputs = {}
    for net in nets.values():
        for instance, pin in net.pins:
            if instance == "PIN":
                if ports.get(pin) == "OUTPUT":
                    loads.setdefault(net.name, []).append((instance, pin))
                continue
            master = components.get(instance)
            if master is None:
                raise ParseError(f"net {net.name} connects to {instance}, which is not a component")
            if master not in directions or pin not in directions[master]:
                raise ParseError(f"no direction for pin {pin} of {master} in the LEF files")
            if directions[master][pin] == "INPUT":
                loads.setdefault(net.name, []).append((instance, pin))
            elif master.startswith(("BUF", "HB")):
                buffer_outputs[instance] = net.name

    scan = set()
    changed = True
    while changed:
        changed = False
        for name, net_loads in loads.items():
            if name in scan:
                continue
            if all(pin in SCAN_PINS or buffer_outputs.get(instance) in scan for instance, pin in net_loads):
                scan.add(name)
                changed = True
    return scan


def kind_of(name, start_net, final_net, scan):
    use = {net.use for net in (start_net, final_net) if net is not None}
    if "CLOCK" in use:
        return "clock"
    if name in scan:
        return "scan"
    return "signal"


def status_of(start_net, final_net):
    if start_net is None:
        return "added"
    if final_net is None:
        return "removed"
    if start_net.pins != final_net.pins:
        return "rewired"
    if start_net.elements != final_net.elements:
        return "rerouted"
    return "same"


# NETS THAT THE EDIT LIST NAMES
# The ECO stage takes the wires off every net on a pin that the edit list
# names, even where the pin's new input later moves to another net.
def edit_list_nets(path, nets):
    with open(path) as edit:
        text = edit.read()
    on_pin = {}
    for net in nets.values():
        for instance, pin in net.pins:
            on_pin[instance.replace("\\", ""), pin] = net.name
    named = set()
    for instance, pin in re.findall(r"\{pin (\S+) (\S+)\}", text):
        if (instance, pin) in on_pin:
            named.add(on_pin[instance, pin])
    if not named:
        raise ParseError(f"no pin of {path} is on a net of the start DEF")
    return named


# CAUSE OF A CHANGE
# Cells that the ECO stage places carry its prefix. Other new cells are the
# new registers, which keep their RTL names, and the buffers of repair.
def cause_of(status, name, start_net, final_net, named, new_cells, registers, prefix):
    if status == "removed":
        return "removed"
    if name in named and status in ("rerouted", "same"):
        return "edit list"
    if status == "same":
        return "unchanged"
    if status == "rerouted":
        return "neighbour"
    if status == "added":
        return "stage" if name.startswith(prefix) else "repair"
    gained = {instance for instance, pin in final_net.pins - start_net.pins}
    if not gained:
        return "pins lost"
    if any(instance.startswith(prefix) for instance in gained):
        return "stage"
    if gained & registers:
        return "new register"
    if gained <= new_cells:
        return "repair"
    return "released cells"


# DISTANCE TO THE NEAREST NEW CELL
def distance_to_new_cell(net, places):
    if net is None or net.box is None or not places:
        return ""
    left, bottom, right, top = net.box
    nearest = min(max(left - x, 0, x - right) + max(bottom - y, 0, y - top) for x, y in places)
    return f"{nearest / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--edit", help="ECO edit list, to mark the nets on the pins it names")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the cells and nets the ECO stage makes")
    parser.add_argument("--csv", help="one row per net that is not the same")
    args = parser.parse_args()

    directions, vias = read_lef(args.lef)
    start_components, start_places, start_ports, start, start_supplies = read_def(args.start, vias)
    final_components, final_places, final_ports, final, final_supplies = read_def(args.final, vias)
    scan = scan_nets(start, start_components, start_ports, directions)
    scan |= scan_nets(final, final_components, final_ports, directions)
    named = edit_list_nets(args.edit, start) if args.edit else set()

    new_cells = {instance for instance, master in final_components.items()
                 if instance not in start_components and not master.startswith("FILLER")}
    registers = {instance for net in final.values() for instance, pin in net.pins
                 if pin == "CLK" and instance in new_cells}
    places = [final_places[instance] for instance in new_cells]

    rows = []
    counts = Counter()
    for name in sorted(set(start) | set(final)):
        start_net = start.get(name)
        final_net = final.get(name)
        status = status_of(start_net, final_net)
        kind = kind_of(name, start_net, final_net, scan)
        cause = cause_of(status, name, start_net, final_net, named, new_cells, registers, args.prefix)
        counts[status, kind, cause] += 1
        if status == "same":
            continue
        rows.append({
            "net": name,
            "status": status,
            "kind": kind,
            "cause": cause,
            "pins_gained": len(final_net.pins - start_net.pins) if start_net and final_net else "",
            "pins_lost": len(start_net.pins - final_net.pins) if start_net and final_net else "",
            "length_start_um": f"{start_net.length / 1000:.3f}" if start_net else "",
            "length_final_um": f"{final_net.length / 1000:.3f}" if final_net else "",
            "vias_start": start_net.vias if start_net else "",
            "vias_final": final_net.vias if final_net else "",
            "new_cell_um": distance_to_new_cell(final_net, places),
        })

    for name in sorted(set(start_supplies) | set(final_supplies)):
        status = "same" if start_supplies.get(name) == final_supplies.get(name) else "rerouted"
        counts[status, "supply", "unchanged" if status == "same" else "neighbour"] += 1
        if status != "same":
            rows.append({"net": name, "status": status, "kind": "supply", "cause": "neighbour"})

    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=["net", "status", "kind", "cause", "pins_gained", "pins_lost",
                                                       "length_start_um", "length_final_um", "vias_start",
                                                       "vias_final", "new_cell_um"])
            writer.writeheader()
            writer.writerows(rows)

    print(f"def_route_diff: {len(start)} nets in the start DEF, {len(final)} in the final DEF")
    for status in ("rewired", "added", "removed", "rerouted", "same"):
        for (row_status, kind, cause), count in sorted(counts.items()):
            if row_status == status:
                print(f"{status:9} {kind:7} {cause:15} {count:6}")
    changed = sum(count for (status, kind, cause), count in counts.items() if status != "same")
    touched = sum(count for (status, kind, cause), count in counts.items()
                  if status in ("rewired", "added") or cause == "edit list")
    print(f"changed: {changed} nets whose pins or routing differ, or that one DEF lacks")
    print(f"touched: {touched} nets rewired, added, or on a pin that the edit list names")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        sys.exit(f"def_route_diff: {error}")
