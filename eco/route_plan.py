#!/usr/bin/env python3
"""Splits the nets left to route into windows of the die, each small enough for one router session."""

import argparse
import re
import sys
from pathlib import Path


def read_guides(path):
    nets = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if lines[index + 1] != "(":
            sys.exit(f"route_plan: {path} line {index + 2}: '(' expected")
        boxes = []
        index += 2
        while lines[index] != ")":
            x1, y1, x2, y2, layer = lines[index].split()
            boxes.append((int(x1), int(y1), int(x2), int(y2), layer))
            index += 1
        nets[name] = boxes
        index += 1
    return nets


def read_grid(path):
    die = grid = None
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            found = re.match(r"GCELLGRID X (\d+) DO (\d+) STEP (\d+)", line)
            if found:
                grid = int(found.group(3))
            if line.startswith("COMPONENTS"):
                break
    if die is None or grid is None:
        sys.exit(f"route_plan: {path} gives no die area or gcell grid")
    return die, grid


# Windows of a quarter of the die, overlapping by half. The router's memory
# follows the area that it sweeps.
def windows(die, step):
    x_low, y_low, x_high, y_high = die
    width = x_high - x_low
    height = y_high - y_low
    found = []
    for column in range(3):
        for row in range(3):
            x1 = x_low + column * width // 4
            y1 = y_low + row * height // 4
            found.append(snap((x1, y1, x1 + width // 2, y1 + height // 2), die, step))
    return found


def snap(box, die, step):
    x1, y1, x2, y2 = box
    x_low, y_low, x_high, y_high = die
    return (max(x_low, x_low + (x1 - x_low) // step * step),
            max(y_low, y_low + (y1 - y_low) // step * step),
            min(x_high, x_low + -(-(x2 - x_low) // step) * step),
            min(y_high, y_low + -(-(y2 - y_low) // step) * step))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the DEF that the router reads")
    parser.add_argument("guides", help="guides of the nets left to route")
    parser.add_argument("out", help="folder for the windows and their guides")
    parser.add_argument("--margin", type=float, default=3.0, help="um kept between a net and its window's edge")
    parser.add_argument("--only", help="file of the nets to plan, one a line; the others are left out")
    parser.add_argument("--own", action="store_true", help="a window of its own for every net")
    parser.add_argument("--pairs", help="sources of the violations left, as the router reports them; "
                        "the other nets of each are released in the routed net's window")
    args = parser.parse_args()

    die, step = read_grid(args.def_file)
    nets = read_guides(args.guides)
    releases = {}
    groups = []
    if args.pairs:
        for line in Path(args.pairs).read_text().splitlines():
            names = [word[4:] for word in line.split() if word.startswith("net:")]
            routed = {name for name in names if name in nets}
            if not routed:
                continue
            others = {name for name in names if name not in nets and name not in ("VDD", "VSS")}
            joined = [group for group in groups if group[0] & routed]
            for group in joined:
                groups.remove(group)
                routed |= group[0]
                others |= group[1]
            groups.append((routed, others))
        nets = {name: guides for group in groups for name, guides in nets.items() if name in group[0]}
    if args.only:
        wanted = set(Path(args.only).read_text().split())
        nets = {name: guides for name, guides in nets.items() if name in wanted}
    margin = int(args.margin * 1000)
    boxes = [] if args.own or args.pairs else windows(die, step)
    chosen = {}
    left = []

    # the nets of one violation share a window, with the nets they release
    for routed, others in groups:
        box = None
        for name in routed:
            guides = nets[name]
            own = (min(guide[0] for guide in guides) - margin, min(guide[1] for guide in guides) - margin,
                   max(guide[2] for guide in guides) + margin, max(guide[3] for guide in guides) + margin)
            box = own if box is None else union(box, own)
        chosen[len(boxes)] = sorted(routed)
        releases[len(boxes)] = others
        boxes.append(snap(box, die, step))
    for name, guides in ({} if args.pairs else nets).items():
        x1 = min(guide[0] for guide in guides) - margin
        y1 = min(guide[1] for guide in guides) - margin
        x2 = max(guide[2] for guide in guides) + margin
        y2 = max(guide[3] for guide in guides) + margin
        for index, box in enumerate(boxes):
            if (x1 >= box[0] or box[0] == die[0]) and (y1 >= box[1] or box[1] == die[1]) \
                    and (x2 <= box[2] or box[2] == die[2]) and (y2 <= box[3] or box[3] == die[3]):
                chosen.setdefault(index, []).append(name)
                break
        else:
            left.append((name, snap((x1, y1, x2, y2), die, step)))

    # Longer nets share windows of their own, each no larger than a
    # quarter window.
    limit = area(windows(die, step)[0])
    clusters = []
    for name, box in sorted(left, key=lambda entry: -area(entry[1])):
        for cluster in clusters:
            if not args.own and area(union(cluster[0], box)) <= limit:
                cluster[0] = union(cluster[0], box)
                cluster[1].append(name)
                break
        else:
            if area(box) > limit:
                sys.exit(f"route_plan: net {name} spans more than a quarter of the die")
            clusters.append([box, [name]])
    for box, names in clusters:
        chosen[len(boxes)] = names
        boxes.append(box)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "windows.txt", "w") as plan:
        for index in sorted(chosen):
            box = boxes[index]
            with open(out / f"window{index}.guides", "w") as guide_file:
                for name in chosen[index]:
                    guide_file.write(f"{name}\n(\n")
                    for guide in nets[name]:
                        guide_file.write(" ".join(str(value) for value in guide) + "\n")
                    guide_file.write(")\n")
            released = sorted(releases.get(index, set()))
            if released:
                (out / f"window{index}.release").write_text("\n".join(released) + "\n")
            plan.write(f"{index} {box[0]} {box[1]} {box[2]} {box[3]} {step} {len(chosen[index])}\n")
            print(f"route_plan: window {index} ({box[0] / 1000:.2f} {box[1] / 1000:.2f}) "
                  f"({box[2] / 1000:.2f} {box[3] / 1000:.2f}) um: {len(chosen[index])} nets")


if __name__ == "__main__":
    main()
