#!/usr/bin/env python3
"""Writes the manifest of a hand-off folder: each file with its size, digest, content, commit and run."""
import argparse
import csv
import hashlib
import sys
from pathlib import Path

HEADER = ["file", "bytes", "sha256", "content", "commit", "run"]

# Content of each delivered file, by name
CONTENTS = {
    "{top}.gds": "layout, cells merged into the routed DEF",
    "{top}.lef": "abstract: size, pins, obstructions",
    "{top}.v": "final netlist, fill and taps left out",
    "{top}.spef": "parasitics extracted from the routed layout",
    "{top}_ss.lib": "timing model at SS (0.63 V, 100 C), mode func",
    "{top}_ff.lib": "timing model at FF, mode func",
    "{top}_tt.lib": "timing model at the typical corner of the power figure, mode func",
    "{top}_shift_ss.lib": "timing model at SS, mode shift, scan_en timed",
    "{top}_shift_ff.lib": "timing model at FF, mode shift, scan_en timed",
    "{top}_func.sdc": "constraints of mode func",
    "{top}_shift.sdc": "constraints of mode shift",
    "pin_order.csv": "pin order: name, direction, side, layer, position",
    "small_frame.rpt": "small configured frame under random backpressure, against the model",
    "net_report_ss.rpt": "stall and shared-value nets at SS: setup slack, transition, buffer depth",
    "net_report_ff.rpt": "stall and shared-value nets at FF: hold slack, transition, buffer depth",
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", default="arbutus_dsc")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True, help="run record behind the layout and reports")
    args = parser.parse_args()

    contents = {name.format(top=args.top): text for name, text in CONTENTS.items()}
    missing = [name for name in contents if not (args.folder / name).is_file()]
    extra = [path.name for path in args.folder.iterdir() if path.name not in contents and path.name != "MANIFEST.csv"]
    if missing or extra:
        for name in missing:
            print(f"handoff_manifest: {name} is missing from {args.folder}")
        for name in extra:
            print(f"handoff_manifest: {name} is not a hand-off file")
        sys.exit(1)

    with open(args.folder / "MANIFEST.csv", "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(HEADER)
        for name, text in contents.items():
            path = args.folder / name
            writer.writerow([name, path.stat().st_size, digest(path), text, args.commit, args.run])
    print(f"handoff_manifest: {len(contents)} files of commit {args.commit}, run {args.run}")


if __name__ == "__main__":
    main()
