#!/usr/bin/env python3
"""Writes the design description of a patched copy of the project, with its paths
taken from the project's root, where sign-off runs."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-period", action="append", default=[], metavar="PORT=NS",
                        help="a level's own period for a clock, which the bench then runs at")
    args = parser.parse_args()

    tree = Path(args.tree)
    design = json.loads((tree / "design.json").read_text())

    for entry in args.clock_period:
        port, _, period = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            parser.error(f"--clock-period {entry}: no single clock on port {port!r}, or no period")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    def moved(path):
        return str(tree / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench reads its vectors from the folder that +cases names.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    # The specification describes both releases and is read from the project.
    if design.get("model"):
        design["model"] = moved(design["model"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
