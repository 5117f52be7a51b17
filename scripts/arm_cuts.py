#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import Def, footprint, lef_sizes  # noqa: E402

VERTICAL = ("M1", "M3", "M5", "M7", "M9")


def read_guides(path, units):
    guides = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and net is not None:
            x0, y0, x1, y1 = (int(value) / units for value in words[:4])
            guides[net].append((x0, y0, x1, y1, words[4]))
    return guides


def read_tracks(path):
    tracks = {}
    units = None
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        match = re.match(r"TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, start, count, step, layer = match.groups()
            tracks.setdefault((layer, axis), set()).add((int(start) / units, int(count), int(step) / units))
    return tracks


def tracks_within(tracks, layer, axis, low, high):
    return sum(1 for start, count, step in tracks.get((layer, axis), ())
               for index in range(count) if low <= start + index * step < high)


def crossings(guides, layers, along, at, low, high):
    """Nets with a guide on one of the layers that crosses the line at 'at', between low and high."""
    found = defaultdict(set)
    for net, boxes in guides.items():
        for x0, y0, x1, y1, layer in boxes:
            if layer not in layers:
                continue
            if along == "y":
                if y0 < at < y1 and low <= (x0 + x1) / 2 < high:
                    found[layer].add(net)
            elif x0 < at < x1 and low <= (y0 + y1) / 2 < high:
                found[layer].add(net)
    return found


def congestion_rows(path, kind, along, at, low, high):
    overflow = 0
    edges = 0
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        if not block.startswith(kind):
            continue
        comment = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not comment or not box:
            continue
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        if along == "y":
            inside = y0 <= at < y1 and low <= (x0 + x1) / 2 < high
        else:
            inside = x0 <= at < x1 and low <= (y0 + y1) / 2 < high
        if inside:
            overflow += int(comment.group(1))
            edges += 1
    return overflow, edges


def congestion_boxes(path):
    boxes = []
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        comment = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if comment and box:
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            boxes.append(((x0 + x1) / 2, (y0 + y1) / 2, block.split()[0], int(comment.group(1))))
    return boxes


# The unit of each top cell: its module instance (the second level inside egress and recport).
# Cells that synthesis or repair left without a module name take the unit that most of their
# neighbours have, over a few passes.
def cell_units(design):
    units = {}
    for name in design.components:
        parts = name.split(".")
        if not name.startswith("u_") or len(parts) == 1:
            units[name] = None
        elif parts[0] in ("u_egress", "u_recport") and len(parts) > 2 and parts[1].startswith("u_"):
            units[name] = parts[0] + "." + parts[1]
        else:
            units[name] = parts[0]
    neighbours = defaultdict(list)
    for net, terms in design.nets.items():
        if len(terms) > 40:
            continue
        cells = [inst for inst, _ in terms if inst in design.components and design.components[inst]["master"] != "vqc_slice"]
        for inst in cells:
            neighbours[inst].extend(other for other in cells if other != inst)
    for _ in range(6):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = Counter(units[other] for other in neighbours[name] if units[other])
            if votes:
                found[name] = votes.most_common(1)[0][0]
        units.update(found)
    return units


def net_groups(design, units):
    groups = {}
    for net, terms in design.nets.items():
        labels = set()
        for inst, pin in terms:
            if inst == "PIN":
                labels.add("port " + pin.split("_")[0].split("[")[0])
            elif design.components.get(inst, {}).get("master") == "vqc_slice":
                labels.add("slice " + pin.split("_")[0])
            else:
                labels.add(units.get(inst) or "top")
        groups[net] = " ".join(sorted(labels))
    return groups


def groups_across(guides, groups, layers, along, at, low, high, count):
    found = crossings(guides, layers, along, at, low, high)
    nets = set().union(*found.values()) if found else set()
    tally = Counter(groups.get(net, "?") for net in nets)
    print(f"{along} = {at:.1f}: {len(nets)} nets")
    for group, number in tally.most_common(count):
        print(f"  {number:5d}  {group}")


# Cell area over row area, and the router's overflow, in steps along each arm.
def density_along(design, sizes, congestion, arm, span, step, along):
    low, high = span
    cells = [footprint(entry, sizes) for entry in design.components.values()
             if entry["placed"] and not entry["master"].startswith(("vqc_", "fake", "FILLER"))]
    macros = [footprint(entry, sizes) for entry in design.components.values()
              if entry["placed"] and entry["master"].startswith("fake")]
    start = arm[0]
    print(f"{'from':>7s} {'to':>7s} {'cells %':>8s} {'macros %':>9s} {'overflow H':>11s} {'overflow V':>11s}")
    while start < arm[1] - 1e-6:
        end = min(start + step, arm[1])
        if along == "x":
            window = (start, low, end, high)
        else:
            window = (low, start, high, end)
        area = (window[2] - window[0]) * (window[3] - window[1])

        def overlap(box):
            width = min(box[2], window[2]) - max(box[0], window[0])
            height = min(box[3], window[3]) - max(box[1], window[1])
            return max(0.0, width) * max(0.0, height)

        cell_area = sum(overlap(box) for box in cells)
        macro_area = sum(overlap(box) for box in macros)
        flow = {"Horizontal": 0, "Vertical": 0}
        for x, y, kind, value in congestion:
            if window[0] <= x < window[2] and window[1] <= y < window[3]:
                flow[kind] += value
        free = area - macro_area
        share = 100.0 * cell_area / free if free > 0 else 0.0
        print(f"{start:7.1f} {end:7.1f} {share:8.1f} {100.0 * macro_area / area:9.1f} "
              f"{flow['Horizontal']:11d} {flow['Vertical']:11d}")
        start = end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25, help="the global router's capacity reduction")
    parser.add_argument("--step", type=float, default=20.0, help="length of each step along an arm, um")
    parser.add_argument("--groups", type=int, default=8, help="net groups listed at each line across an arm")
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    tracks = read_tracks(args.def_file)
    boxes = {name: footprint(entry, sizes) for name, entry in design.components.items() if entry["master"] == "vqc_slice"}
    if len(boxes) != 4:
        sys.exit(f"expected four slices, found {sorted(boxes)}")
    guides = read_guides(args.guide, design.units)
    die = design.die
    arm_west, arm_east = boxes["u_slice0"][2], boxes["u_slice1"][0]
    arm_south, arm_north = boxes["u_slice2"][3], boxes["u_slice0"][1]

    # Each cut is a line across an arm at the edge of the centre; vertical wires cross the north
    # and south cuts, horizontal ones the west and east cuts. Over the slices only M7 is the top's.
    cuts = [
        ("north", "y", arm_north, arm_west, arm_east, "Vertical", ("M3", "M5", "M7")),
        ("south", "y", arm_south, arm_west, arm_east, "Vertical", ("M3", "M5", "M7")),
        ("west", "x", arm_west, arm_south, arm_north, "Horizontal", ("M2", "M4", "M6")),
        ("east", "x", arm_east, arm_south, arm_north, "Horizontal", ("M2", "M4", "M6")),
    ]
    print(f"arms: north-south x {arm_west:.2f} to {arm_east:.2f}, east-west y {arm_south:.2f} to {arm_north:.2f}")
    print(f"{'cut':6s} {'layer':6s} {'nets':>6s} {'tracks':>7s} {'usable':>7s} {'demand %':>9s}")
    for name, along, at, low, high, kind, layers in cuts:
        axis = "X" if along == "y" else "Y"
        found = crossings(guides, layers, along, at, low, high)
        total_nets = len(set().union(*found.values())) if found else 0
        total_tracks = 0
        for layer in layers:
            count = tracks_within(tracks, layer, axis, low, high)
            usable = count * (1 - args.adjustment)
            total_tracks += usable
            share = 100.0 * len(found[layer]) / usable if usable else 0.0
            print(f"{name:6s} {layer:6s} {len(found[layer]):6d} {count:7d} {usable:7.0f} {share:9.1f}")
        overflow, edges = congestion_rows(args.congestion, kind, along, at, low, high)
        print(f"{name:6s} {'all':6s} {total_nets:6d} {'':7s} {total_tracks:7.0f}   overflow {overflow} tracks on {edges} gcell edges")
        if along == "y":
            over = crossings(guides, ("M7",), along, at, die[0], arm_west)
            over_east = crossings(guides, ("M7",), along, at, arm_east, die[2])
            print(f"{name:6s} {'M7':6s} {len(over['M7']) + len(over_east['M7']):6d} nets over the slices beside the arm")

    boxes_congested = congestion_boxes(args.congestion)
    print("\neast-west arm, west to east")
    density_along(design, sizes, boxes_congested, (die[0], die[2]), (arm_south, arm_north), args.step, "x")
    print("\nnorth-south arm, south to north")
    density_along(design, sizes, boxes_congested, (die[1], die[3]), (arm_west, arm_east), args.step, "y")

    # Nets by the units that they join, at the cuts and at the middle of each half arm.
    groups = net_groups(design, cell_units(design))
    print("\nnets across the east-west arm by the units that they join")
    for at in (arm_west / 2, arm_west, arm_east, (arm_east + die[2]) / 2):
        groups_across(guides, groups, ("M2", "M4", "M6"), "x", at, arm_south, arm_north, args.groups)
    print("\nnets across the north-south arm by the units that they join")
    for at in (arm_south / 2, arm_south, arm_north, (arm_north + die[3]) / 2):
        groups_across(guides, groups, ("M3", "M5", "M7"), "y", at, arm_west, arm_east, args.groups)


if __name__ == "__main__":
    main()
