#!/usr/bin/env python3
"""Writes the cells that the ECO stage removed into the except list of the
ECO's sign-off configuration, so the frozen check names exactly them."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="change report of the ECO stage")
    parser.add_argument("config", help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="only report whether the list is current")
    args = parser.parse_args()

    removed = sorted(line.split(None, 1)[1].strip() for line in Path(args.changes).read_text().splitlines()
                     if line.startswith("removed "))
    text = Path(args.config).read_text()
    pattern = re.compile(r"^except = \[[^\]]*\]", re.M)
    if not pattern.search(text):
        sys.exit(f"eco_frozen_except: no except list in {args.config}")
    lines = ["except = ["] + [f'    "{name}",' for name in removed] + ["]"]
    updated = pattern.sub("\n".join(lines), text, count=1)
    if args.check:
        if updated != text:
            sys.exit(f"eco_frozen_except: the except list of {args.config} is not the {len(removed)} cells the stage removed")
        print(f"eco_frozen_except: {len(removed)} removed cells listed")
        return
    Path(args.config).write_text(updated)
    print(f"eco_frozen_except: {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
