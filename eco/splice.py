#!/usr/bin/env python3
"""Copies the wiring of a window's routed nets from its scratch DEF into the whole block's DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Index of the NETS section's entries: name -> (first line, line after the last)."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if not inside:
            if re.match(r"NETS \d+ ;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if start is None and stripped.startswith("- "):
            start = number
            name = stripped.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="DEF of the whole block")
    parser.add_argument("window", help="scratch DEF of the window after routing")
    parser.add_argument("guides", help="guides of the window's nets, which name them")
    parser.add_argument("out", help="DEF to write")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.guides) if line.strip() and line.strip() not in "()"
             and len(line.split()) == 1]
    block = open(args.block).read().splitlines(keepends=True)
    window = open(args.window).read().splitlines(keepends=True)
    block_entries = net_entries(block)
    window_entries = net_entries(window)

    replace = {}
    for name in names:
        if name not in block_entries or name not in window_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        start, end = block_entries[name]
        old = "".join(block[start:end])
        start, end = window_entries[name]
        new = "".join(window[start:end])
        if pins(old) != pins(new):
            sys.exit(f"splice: net {name} has other pins in the window")
        if "ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wiring in the window")
        replace[block_entries[name][0]] = (block_entries[name][1], new)

    with open(args.out, "w") as out:
        number = 0
        while number < len(block):
            if number in replace:
                end, text = replace[number]
                out.write(text)
                number = end
            else:
                out.write(block[number])
                number += 1
    print(f"splice: {len(replace)} nets wired from {args.window}")


if __name__ == "__main__":
    main()
