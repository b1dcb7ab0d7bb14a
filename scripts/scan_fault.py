#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain broken, for the scan bench to refuse."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_bench import read_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of the instance named name, from its cell name to its semicolon."""
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.MULTILINE)
    if not match:
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"scan_fault: no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def cut(text, name):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"scan_fault: {name} has {count} SI pins")
    return text[:start] + body + text[end:]


def swap(text, first, second):
    """Exchanges the names of two flops, so the record's order no longer holds."""
    spans = sorted([(instance_span(text, first), first, second), (instance_span(text, second), second, first)])
    pieces = []
    last = 0
    for (start, end), old, new in spans:
        body = text[start:end].replace("\\" + old + " ", "\\" + new + " ", 1)
        pieces.extend([text[last:start], body])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="netlist to write")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", metavar="CHAIN:POSITION", help="leave the SI pin of this flop open")
    fault.add_argument("--swap", metavar="CHAIN:POSITION:POSITION", help="exchange these two flops")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()

    def flop(chain, position):
        return chains[int(chain)]["flops"][int(position)][2]

    if args.cut:
        chain, position = args.cut.split(":")
        text = cut(text, flop(chain, position))
        print(f"scan_fault: chain {chain} position {position} ({flop(chain, position)}) has its SI pin open")
    else:
        chain, first, second = args.swap.split(":")
        text = swap(text, flop(chain, first), flop(chain, second))
        print(f"scan_fault: chain {chain} positions {first} and {second} exchanged "
              f"({flop(chain, first)}, {flop(chain, second)})")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
