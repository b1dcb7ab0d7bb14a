#!/usr/bin/env python3
"""Writes the scan-shift bench's chain table and cell flavours for a netlist."""
import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            index, clock, length, inverted = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
            current = chains[index] = {"clock": clock, "length": length, "inverted": inverted, "flops": []}
        elif current is not None and len(fields) == 3:
            current["flops"].append((int(fields[0]), int(fields[1]), fields[2]))
        else:
            sys.exit(f"{path}:{number}: unreadable line: {line}")

    for index, chain in chains.items():
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(chain["length"])):
            sys.exit(f"{path}: chain {index} lists {len(positions)} flops out of order or short of {chain['length']}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_models(directory):
    """Port declarations of every cell model, by module name."""
    models = {}
    for path in sorted(Path(directory).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^\s*$", text, re.MULTILINE | re.DOTALL):
            name, ports, body = match.groups()
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE)
            models[name] = {
                "ports": [port.strip() for port in ports.split(",") if port.strip()],
                "declarations": [f"{kind} {names.strip()};" for kind, names in declarations],
            }
    return models


def cell_flavours(netlist_text, models):
    """Modules for the LVT and SLVT cells, each wrapping its RVT model.

    The kit's simulation models exist for RVT only. The flavours differ in
    timing alone, which this bench does not simulate. Cells without ports
    (taps) get empty modules.
    """
    masters = {match.group(1) for match in INSTANCE.finditer(netlist_text)} - KEYWORDS
    lines = []
    missing = []
    for master in sorted(masters):
        match = CELL_SUFFIX.match(master)
        if not match:
            continue
        rvt = match.group(1) + "R"
        if rvt in models:
            if master == rvt:
                continue
            model = models[rvt]
            lines.append(f"module {master} ({', '.join(model['ports'])});")
            lines.extend(f"  {declaration}" for declaration in model["declarations"])
            connections = ", ".join(f".{port}({port})" for port in model["ports"])
            lines.append(f"  {rvt} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif re.search(rf"^\s*{master}\s+\S+\s*\(\s*\)\s*;", netlist_text, re.MULTILINE):
            lines.append(f"module {master} ();")
            lines.append("endmodule")
            lines.append("")
        else:
            missing.append(master)
    if missing:
        sys.exit("no simulation model for: " + " ".join(missing))
    return "\n".join(lines)


def chain_table(chains, extra_shifts, snapshots):
    longest = max(chain["length"] for chain in chains.values())
    count = len(chains)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int SHIFTS = {longest + extra_shifts};",
        f"localparam int SNAPSHOTS = {snapshots};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(chains[index]["length"]) for index in range(count)) + "};",
        "localparam bit SCAN_OUT_INVERTED [CHAINS] = '{"
        + ", ".join(str(chains[index]["inverted"]) for index in range(count)) + "};",
        "localparam string CHAIN_CLOCK [CHAINS] = '{"
        + ", ".join(f'"{chains[index]["clock"]}"' for index in range(count)) + "};",
        "",
        "task automatic check_flops(input int shifts);",
    ]
    for index in range(count):
        for position, inverted, name in chains[index]["flops"]:
            lines.append(f'  check_flop({index}, {position}, {inverted}, dut.\\{name} .QN, shifts, "{name}");')
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh and cell_flavours.v")
    parser.add_argument("--extra-shifts", type=int,
                        help="shifts beyond the longest chain (default: its length, so every chain passes a whole load)")
    parser.add_argument("--snapshots", type=int, default=8,
                        help="final shifts after which every flop is read (default 8)")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.extra_shifts is None:
        args.extra_shifts = max(chain["length"] for chain in chains.values())
    if not 0 < args.snapshots <= args.extra_shifts:
        sys.exit("--snapshots must lie between 1 and --extra-shifts")
    models = read_models(args.models)
    if not models:
        sys.exit(f"no cell models in {args.models}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_chains.svh").write_text(chain_table(chains, args.extra_shifts, args.snapshots))
    (out / "cell_flavours.v").write_text(cell_flavours(Path(args.netlist).read_text(), models))
    flops = sum(chain["length"] for chain in chains.values())
    print(f"scan_bench: {len(chains)} chains, {flops} flops, longest {max(c['length'] for c in chains.values())}")


if __name__ == "__main__":
    main()
