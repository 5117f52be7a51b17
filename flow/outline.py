#!/usr/bin/env python3
import argparse
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_WIDTH = 0.108
TAP_DISTANCE = 25.0
# Arms of 37 rows and 185 sites, the most that stays within 10 um.
ARM = 9.99

# The core stops short of the east and south edges so that the M6 and M5 straps leave every
# track there to the port pins. Twenty sites are also four rows.
PIN_MARGIN = 20 * SITE_WIDTH

# Area that the scan swap adds to a flop (SDFHx1 against DFFHQNx1), and the growth from
# repair, hold buffers and the clock tree, from the placed runs in runs/.
SCAN_DELTA = 0.3645 - 0.2916
LAYOUT_GROWTH = 1.10


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            start = re.match(r"^MACRO\s+(\S+)", line)
            if start:
                name = start.group(1)
                continue
            size = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(path):
    text = open(path).read()
    counts = {}
    for master in re.findall(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|[\w$]+)[ \t]*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-outline", help="make include of the slice, for the top")
    parser.add_argument("--fixed", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="slice outline fixed at RTL freeze, in place of the derived one")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.level == "slice":
        sizes = lef_sizes(args.lef)
        counts = netlist_masters(args.netlist)
        cell_area = macro_area = 0.0
        flops = 0
        for master, count in counts.items():
            if master not in sizes:
                continue
            width, height = sizes[master]
            if master.startswith("fake"):
                macro_area += count * width * height
            else:
                cell_area += count * width * height
            if master.startswith("DFF"):
                flops += count
        grown = (cell_area + flops * SCAN_DELTA) * LAYOUT_GROWTH
        area = (grown + macro_area) / args.utilization
        for _ in range(3):
            # The top is 3:2 around the arms, so 2w + a = 1.5 (2h + a).
            height = (-ARM / 4 + math.sqrt((ARM / 4) ** 2 + 4 * 1.5 * area)) / (2 * 1.5)
            width = 1.5 * height + ARM / 4
            taps = (height / ROW_HEIGHT) * (width / TAP_DISTANCE + 2) * TAP_WIDTH * ROW_HEIGHT
            area = (grown + taps + macro_area) / args.utilization
        width = snap(width, SITE_WIDTH)
        height = snap(height, ROW_HEIGHT)
        derived = f"{width:.3f} x {height:.3f}"
        if args.fixed:
            width, height = args.fixed
            if abs(width - snap(width, SITE_WIDTH)) > 1e-6 or abs(height - snap(height, ROW_HEIGHT)) > 1e-6:
                raise SystemExit(f"fixed outline {width} x {height} is off the site and row grid")
        with open(args.output, "w") as out:
            out.write(f"# cells {cell_area:.1f} um2, {flops} flops, macros {macro_area:.1f} um2, taps {taps:.1f} um2\n")
            out.write(f"# {args.utilization:.0%} gives {derived} um\n")
            out.write(f"SLICE_WIDTH = {width:.3f}\nSLICE_HEIGHT = {height:.3f}\n")
            out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
            out.write(f"export CORE_AREA = 0 {PIN_MARGIN:.3f} {width - PIN_MARGIN:.3f} {height:.3f}\n")
        return

    values = {}
    for line in open(args.slice_outline):
        match = re.match(r"^(SLICE_WIDTH|SLICE_HEIGHT) = ([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    width = 2 * values["SLICE_WIDTH"] + ARM
    height = 2 * values["SLICE_HEIGHT"] + ARM
    with open(args.output, "w") as out:
        out.write(f"SLICE_WIDTH = {values['SLICE_WIDTH']:.3f}\nSLICE_HEIGHT = {values['SLICE_HEIGHT']:.3f}\n")
        out.write(f"export ARM = {ARM:.3f}\n")
        out.write(f"TOP_WIDTH = {width:.3f}\nTOP_HEIGHT = {height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")


if __name__ == "__main__":
    main()
