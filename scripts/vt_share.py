#!/usr/bin/env python3
"""Counts the standard cells of a netlist or DEF by threshold flavour and holds the SLVT share to a limit."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
MACRO = re.compile(r"^fakeram")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.MULTILINE)
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("vt_share: no COMPONENTS section in the DEF")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_share: the DEF declares {section.group(1)} components and lists {len(masters)}")
    return masters


def masters_of_verilog(text):
    return [master for master in VERILOG_INSTANCE.findall(text) if master not in VERILOG_WORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent (default 28)")
    args = parser.parse_args()

    path = Path(args.layout)
    text = path.read_text()
    masters = masters_of_def(text) if path.suffix == ".def" else masters_of_verilog(text)

    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = set()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            physical[master] += 1
        elif match := STANDARD_CELL.match(master):
            flavours[FLAVOURS[match.group(1)]] += 1
        elif MACRO.match(master):
            macros[master] += 1
        else:
            unknown.add(master)

    if unknown:
        sys.exit("vt_share: cells of no known flavour: " + " ".join(sorted(unknown)))

    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cells in {path}")

    print(f"vt_share: {path}")
    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / total:>8.1f}%")
    print(f"{'all':<10}{total:>10}")
    print(f"left out: {sum(physical.values())} taps and fillers, {sum(macros.values())} macros")
    for master, count in sorted((physical + macros).items()):
        print(f"  {count:>6} {master}")

    share = 100.0 * flavours["SLVT"] / total
    if share > args.limit:
        print(f"vt_share: FAIL, SLVT share {share:.1f}% exceeds {args.limit:g}%")
        sys.exit(1)
    print(f"vt_share: PASS, SLVT share {share:.1f}% within {args.limit:g}%")


if __name__ == "__main__":
    main()
