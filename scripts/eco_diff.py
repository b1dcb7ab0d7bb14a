#!/usr/bin/env python3
"""Finds the logic that a resynthesized netlist changes against the released one,
and writes it as an edit list for the routed database."""
import argparse
import gzip
import random
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# LEF PINS
def read_lef_pins(paths):
    """Pin directions of each master, bus pins bit by bit."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def bus_width(master_pins, pin):
    bits = [name for name in master_pins if name.startswith(pin + "[")]
    return len(bits)


# NETLIST
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Netlist:
    def __init__(self, path, lef_pins):
        self.ports = {}             # name -> direction
        self.cells = {}             # instance -> (master, {pin: net})
        text = Path(path).read_text()
        module = text[text.index("module"):]
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        pattern = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
        for master, instance, body in pattern.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in lef_pins:
                sys.exit(f"eco_diff: no LEF view of {master} ({clean(instance)})")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                nets = split_concat(net)
                if len(nets) == 1 and pin in lef_pins[master]:
                    if nets[0]:
                        connections[pin] = nets[0]
                    continue
                width = bus_width(lef_pins[master], pin)
                if width != len(nets):
                    sys.exit(f"eco_diff: {clean(instance)}.{pin} has {len(nets)} bits, LEF has {width}")
                for index, bit_net in enumerate(nets):
                    if bit_net:
                        connections[f"{pin}[{width - 1 - index}]"] = bit_net
            self.cells[clean(instance)] = (master, connections)
        self.lef = lef_pins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for instance, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.lef[master].get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def sequential(self, instance):
        master = self.cells[instance][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(tuple(["_L", "_R", "_SL"]))


def base(instance):
    """Register name without the suffix that synthesis gives its type."""
    return instance.split("$", 1)[0]


# LIBERTY FUNCTIONS
def family(master):
    """Cell name without its threshold voltage, whose function is the same."""
    return master.rsplit("_ASAP7", 1)[0]


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    functions.setdefault(family(cell), {})[pin] = compile(text, cell, "eval")
    return functions


# SIGNATURES
# Both netlists are simulated on the same random values at ports and register
# outputs (named alike), so equal logic gives equal values however synthesis
# mapped it. With 4,096 values one reused gate differed from the new logic
# in a case too rare to show (r36), so 65,536 are drawn.
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1


def leaf_value(*names):
    # Scan is off in functional mode, and the database has it where the
    # synthesized netlists have not.
    if names == ("port", "scan_en"):
        return 0
    generator = random.Random("/".join(names))
    return generator.getrandbits(PATTERNS)


def signatures(netlist, functions):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: net {net} has no driver")
        if driver[0] == "port":
            result = leaf_value("port", driver[1])
        elif netlist.sequential(driver[0]):
            result = leaf_value("register", base(driver[0]), driver[1])
        else:
            master, connections = netlist.cells[driver[0]]
            function = functions.get(family(master), {}).get(driver[1])
            if function is None:
                sys.exit(f"eco_diff: no Liberty function for {master}/{driver[1]}")
            inputs = {pin: value(other) for pin, other in connections.items()
                      if netlist.lef[master].get(pin) != "OUTPUT"}
            result = eval(function, {}, {"v": inputs}) & MASK
        values[net] = result
        return result

    for net in list(netlist.driver):
        value(net)
    return values


def depths(netlist):
    """Gates from the nearest register or port to each net, by the longest path."""
    levels = {}

    def level(net):
        if net in levels:
            return levels[net]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.sequential(driver[0]):
            result = 0
        else:
            master, connections = netlist.cells[driver[0]]
            inputs = [other for pin, other in connections.items() if netlist.lef[master].get(pin) != "OUTPUT"]
            result = 1 + max([level(other) for other in inputs], default=0)
        levels[net] = result
        return result

    for net in list(netlist.driver):
        level(net)
    return levels


def sinks(netlist, values):
    """Value of every register, macro and output-port input."""
    result = {}
    for instance, (master, connections) in netlist.cells.items():
        if not netlist.sequential(instance):
            continue
        for pin, net in connections.items():
            if netlist.lef[master].get(pin) != "OUTPUT":
                result[(base(instance), pin)] = values[net]
    for name, direction in netlist.ports.items():
        if direction == "output":
            result[("port", name)] = values[name]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--database", required=True, help="netlist written from the released routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="edit list to write, a Tcl file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    old = Netlist(args.old, lef)
    new = Netlist(args.new, lef)
    database = Netlist(args.database, lef)
    database_cells = set(database.cells)

    if set(old.ports) != set(new.ports):
        sys.exit("eco_diff: the ports differ: " + " ".join(sorted(set(old.ports) ^ set(new.ports))))

    functions = read_functions(args.liberty)
    old_keys = signatures(old, functions)
    new_keys = signatures(new, functions)
    database_keys = signatures(database, functions)
    old_sinks = sinks(old, old_keys)
    new_sinks = sinks(new, new_keys)

    old_registers = {base(name): name for name in old.cells if old.sequential(name)}
    new_registers = {base(name): name for name in new.cells if new.sequential(name)}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    for name in old_registers.values():
        if name not in database_cells:
            sys.exit(f"eco_diff: released register {name} is not in the database")
    changed = sorted(sink for sink, key in new_sinks.items()
                     if sink[0] in old_registers or sink[0] == "port"
                     if old_sinks.get(sink) != key)

    # GATES TO REUSE
    # A net of the new netlist whose simulated values equal a released gate's
    # output is taken from that gate, where the database's gate of that name
    # still gives the same values. Repair in the layout flow can rewire a gate
    # behind an inverter and keep its name, so the name alone is not trusted.
    # Values that are almost always 0 or 1 are not trusted to tell functions
    # apart, so such logic is copied instead. The sign-off equivalence check
    # proves the result either way.
    # Of several such gates the one with the fewest gates ahead of it in the
    # database is taken, and only if it is no deeper than the new netlist's
    # own logic by more than a gate; deeper logic is copied instead.
    rich = 16
    database_levels = depths(database)
    new_levels = depths(new)
    reusable = {}
    for net, value in old_keys.items():
        driver = old.driver.get(net)
        if not driver or driver[0] == "port" or old.sequential(driver[0]) or driver[0] not in database_cells:
            continue
        database_net = database.cells[driver[0]][1].get(driver[1])
        if database_net is None or database_keys.get(database_net) != value:
            continue
        ones = bin(value).count("1")
        if rich <= ones <= PATTERNS - rich:
            level = database_levels[database_net]
            if value not in reusable or level < reusable[value][0]:
                reusable[value] = (level, driver)

    # CONES
    # Each changed input takes a copy of the new logic down to ports, register
    # outputs, macros and released gates of the same function.
    netref = {}
    new_cells = {}
    net_count = 0

    def reference(net):
        nonlocal net_count
        if net in netref:
            return netref[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            netref[net] = ["port", driver[1]]
            return netref[net]
        if new.sequential(driver[0]):
            name = base(driver[0])
            netref[net] = ["pin", old_registers.get(name, new_registers[name]), driver[1]]
            return netref[net]
        if new_keys[net] in reusable and reusable[new_keys[net]][0] <= new_levels[net] + 1:
            netref[net] = ["pin", *reusable[new_keys[net]][1]]
            return netref[net]
        # Every output of a copied gate gets its net at once, so a gate with
        # two outputs (a full adder) is copied once.
        instance = driver[0]
        master, connections = new.cells[instance]
        outputs = [pin for pin in connections if lef[master].get(pin) == "OUTPUT"]
        for pin in outputs:
            net_count += 1
            netref[connections[pin]] = ["new", f"{args.prefix}net_{net_count}"]
        pins = {pin: netref[connections[pin]] for pin in outputs}
        for pin, other in connections.items():
            if pin not in pins:
                pins[pin] = reference(other)
        new_cells[args.prefix + instance] = (master, pins)
        return netref[net]

    rewires = []
    for sink in changed:
        instance, pin = sink
        if instance == "port":
            net = pin
            target = ["port", pin]
        else:
            net = new.cells[new_registers[instance]][1].get(pin)
            target = ["pin", old_registers[instance], pin]
        if net is None:
            rewires.append([target, ["open"]])
        else:
            rewires.append([target, reference(net)])

    flops = []
    for name in added_registers:
        instance = new_registers[name]
        master, connections = new.cells[instance]
        pins = {}
        clock = None
        for pin, net in connections.items():
            if lef[master].get(pin) == "OUTPUT":
                pins[pin] = None
            elif pin == "CLK":
                driver = new.driver.get(net)
                clock = driver[1] if driver[0] == "port" else driver[0]
            else:
                pins[pin] = reference(net)
        flops.append((instance, master, clock, pins))

    # A copied gate's output that no copied gate, new register or changed
    # input reads is left open.
    read = set()
    for master, pins in new_cells.values():
        for pin, ref in pins.items():
            if lef[master].get(pin) != "OUTPUT" and ref and ref[0] == "new":
                read.add(ref[1])
    for _, _, _, pins in flops:
        for ref in pins.values():
            if ref and ref[0] == "new":
                read.add(ref[1])
    for _, ref in rewires:
        if ref[0] == "new":
            read.add(ref[1])
    for master, pins in new_cells.values():
        for pin in list(pins):
            ref = pins[pin]
            if lef[master].get(pin) == "OUTPUT" and ref and ref[0] == "new" and ref[1] not in read:
                pins[pin] = None

    def tcl_ref(ref):
        return "{" + " ".join(ref) + "}" if ref else "{}"

    with open(args.out, "w") as out:
        out.write(f"# Edit list from {args.new} against {args.old}; written by scripts/eco_diff.py\n")
        out.write("set eco_new_cells {\n")
        for name, (master, pins) in sorted(new_cells.items()):
            body = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(pins.items()) if ref)
            out.write(f"    {{{{{name}}} {master} {{{body}}}}}\n")
        out.write("}\n")
        out.write("set eco_new_flops {\n")
        for name, master, clock, pins in flops:
            body = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(pins.items()) if ref)
            out.write(f"    {{{{{name}}} {master} {{{clock}}} {{{body}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for target, ref in rewires:
            out.write(f"    {{{tcl_ref(target)} {tcl_ref(ref)}}}\n")
        out.write("}\n")
        out.write("set eco_removed_flops {" + " ".join("{" + old_registers[name] + "}" for name in removed_registers) + "}\n")

    # Flop outputs that the new cells read but that carry no net in the edit yet
    # are joined to the flop's own net by the stage.
    with open(args.report, "w") as report:
        report.write(f"registers added {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  + {name}\n")
        report.write(f"registers removed {len(removed_registers)}\n")
        for name in removed_registers:
            report.write(f"  - {name}\n")
        report.write(f"inputs changed {len(changed)}\n")
        for instance, pin in changed:
            report.write(f"  * {instance}/{pin}\n")
        report.write(f"gates added {len(new_cells)}\n")
        masters = defaultdict(int)
        for master, _ in new_cells.values():
            masters[master] += 1
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    # Cones are followed by recursion, deeper than the default stack allows.
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
