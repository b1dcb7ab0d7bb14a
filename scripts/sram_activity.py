#!/usr/bin/env python3
"""SRAM access duty and input toggles from a simulation log with the SRAM
activity probe, and with --gated the check that each macro's clock rose in
exactly the cycles with its chip enable high."""
import argparse
import re
import sys

SRAMS = [
    ("u_rb0.u_sram", 64),
    ("u_rb1.u_sram", 64),
    ("u_dec0.u_line_sram", 256),
    ("u_dec1.u_line_sram", 256),
    ("u_cal.u_corner_sram0", 128),
    ("u_cal.u_corner_sram1", 128),
    ("u_cal.u_corner_sram2", 128),
    ("u_prefetch.u_pixel_sram0", 128),
    ("u_prefetch.u_pixel_sram1", 128),
]
FIELDS = ["cycles", "ce", "we", "idle_moves", "idle_addr_toggles", "idle_wdata_toggles",
          "busy_addr_toggles", "busy_wdata_toggles", "unknown", "macro_edges"]
LINE = re.compile(r"^SRAM (\S+) " + " ".join(rf"{field} (\d+)" for field in FIELDS) + r"\s*$")


def per_cycle(toggles, cycles):
    return f"{toggles / cycles:8.2f}" if cycles else f"{'-':>8s}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator log of a run with the SRAM activity probe")
    parser.add_argument("--gated", action="store_true",
                        help="fail unless each macro's clock rose exactly once for each cycle with ce high")
    args = parser.parse_args()

    # READ
    counts = {}
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"sram_activity: {error}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith("SRAM "):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"sram_activity: {args.log} line {number} does not parse: {line}")
        name = match.group(1)
        if name not in dict(SRAMS):
            sys.exit(f"sram_activity: {args.log} line {number} names an unknown SRAM {name}")
        if name in counts:
            sys.exit(f"sram_activity: {args.log} line {number} repeats SRAM {name}")
        counts[name] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))

    missing = [name for name, _ in SRAMS if name not in counts]
    if missing:
        sys.exit(f"sram_activity: {args.log} has no line for {', '.join(missing)}")

    # CONSISTENCY
    for name, count in counts.items():
        idle = count["cycles"] - count["ce"]
        if count["cycles"] == 0 or count["ce"] > count["cycles"] or count["we"] > count["ce"] \
                or count["idle_moves"] > idle or count["unknown"] > count["cycles"]:
            sys.exit(f"sram_activity: the counts of {name} are inconsistent: {count}")

    # GATED CLOCKS
    if args.gated:
        wrong = [f"{name} ({count['macro_edges']} edges, {count['ce']} cycles with ce high)"
                 for name, count in counts.items() if count["macro_edges"] != count["ce"]]
        if wrong:
            sys.exit(f"sram_activity: macro clock edges differ from the chip-enable cycles: {'; '.join(wrong)}")

    # TABLE
    print(f"{'SRAM':26s} {'width':>5s} {'cycles':>7s} {'duty %':>7s} {'write %':>7s} {'moved %':>7s}"
          f" {'idle addr':>9s} {'idle wdata':>10s} {'busy addr':>9s} {'busy wdata':>10s} {'unknown':>7s} {'edges':>7s}")
    for name, width in SRAMS:
        count = counts[name]
        idle = count["cycles"] - count["ce"]
        duty = 100.0 * count["ce"] / count["cycles"]
        write_share = f"{100.0 * count['we'] / count['ce']:7.1f}" if count["ce"] else f"{'-':>7s}"
        moved = f"{100.0 * count['idle_moves'] / idle:7.1f}" if idle else f"{'-':>7s}"
        print(f"{name:26s} {width:5d} {count['cycles']:7d} {duty:7.1f} {write_share} {moved}"
              f" {per_cycle(count['idle_addr_toggles'], idle):>9s} {per_cycle(count['idle_wdata_toggles'], idle):>10s}"
              f" {per_cycle(count['busy_addr_toggles'], count['ce']):>9s}"
              f" {per_cycle(count['busy_wdata_toggles'], count['ce']):>10s} {count['unknown']:7d} {count['macro_edges']:7d}")


if __name__ == "__main__":
    main()
