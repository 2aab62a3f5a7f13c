#!/usr/bin/env python3
"""Prints A0 against B0 from the figures that eco/measure.tcl wrote."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROWS = (
    ("setup_wns_ps", "setup WNS (ps)"),
    ("setup_tns_ps", "setup TNS (ps)"),
    ("setup_failing", "setup failing endpoints"),
    ("hold_wns_ps", "hold WNS (ps)"),
    ("hold_tns_ps", "hold TNS (ps)"),
    ("hold_failing", "hold failing endpoints"),
    ("slew_over_data", "data pins over the transition limit"),
    ("slew_worst_data_ps", "worst data pin over the limit (ps)"),
    ("slew_over_clock", "clock pins over the transition limit"),
    ("clock_nets_over", "clock nets over the transition limit"),
    ("clock_slew_worst_ps", "worst clock transition (ps)"),
)


def figures(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner}.txt"
    if not path.is_file():
        sys.exit(f"compare: {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        found[name] = value
    missing = [key for key, _ in ROWS if key not in found]
    if missing:
        sys.exit(f"compare: {path} has no {', '.join(missing)}")
    # the worst over the limit, of no pin where none is over
    if found["slew_over_data"] == "0":
        found["slew_worst_data_ps"] = "none"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0", help="folder of A0's figures")
    parser.add_argument("b0", help="folder of B0's figures")
    args = parser.parse_args()

    width = max(len(label) for _, label in ROWS)
    for mode in MODES:
        print(f"{mode} mode, A0 / B0")
        print(f"{'':{width}}  " + "  ".join(f"{corner:>21}" for corner in CORNERS))
        sides = {corner: (figures(args.a0, mode, corner), figures(args.b0, mode, corner)) for corner in CORNERS}
        for key, label in ROWS:
            cells = []
            for corner in CORNERS:
                a0, b0 = sides[corner]
                cells.append(f"{a0[key]:>10} / {b0[key]:<8}")
            print(f"{label:{width}}  " + "  ".join(cells))
        print()


if __name__ == "__main__":
    main()
