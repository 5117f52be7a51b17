#!/usr/bin/env python3
import argparse
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_CHAIN = 350
CHAIN_SPREAD = 0.05


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.units for value in box]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            entry = {"master": master, "placed": bool(place)}
            if place:
                entry["x"] = int(place.group(2)) / self.units
                entry["y"] = int(place.group(3)) / self.units
                entry["orient"] = ORIENT[place.group(4)]
            self.components[unescape(name)] = entry
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
            name = unescape(block.split()[0])
            if "USE POWER" in block or "USE GROUND" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
            name, rest = match.groups()
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
            self.nets[unescape(name)] = terms


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            start = re.match(r"^MACRO\s+(\S+)", line)
            if start:
                name = start.group(1)
            size = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def config_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"^export\s+(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Checker:
    def __init__(self):
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_common(design, sizes, settings, top_layer, check):
    unplaced = [name for name, entry in design.components.items() if not entry["placed"]]
    check.judge("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    unknown = sorted({entry["master"] for entry in design.components.values()} - set(sizes))
    check.judge("masters", not unknown, f"masters without LEF {unknown[:3]}")
    flow_top = settings.get("MAX_ROUTING_LAYER")
    check.judge("routing layers", flow_top == top_layer,
                f"flow routes signals up to {flow_top}, the target is {top_layer}")
    high = [name for name, pin in design.pins.items()
            if pin["layer"] not in LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]]
    check.judge("pin layers", not high, f"{len(high)} signal pins above {top_layer} {high[:3]}")
    unplaced_pins = [name for name, pin in design.pins.items() if pin["x"] is None]
    check.judge("pins placed", not unplaced_pins, f"{len(unplaced_pins)} pins unplaced {unplaced_pins[:3]}")


def utilization(design, sizes):
    x0, y0, x1, y1 = design.die
    area = 0.0
    for entry in design.components.values():
        master = entry["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def macros(design, sizes, master):
    return sorted((entry["x"], entry["y"], name, entry) for name, entry in design.components.items()
                  if entry["master"] == master)


def check_facing_pairs(design, sizes, master, check):
    found = macros(design, sizes, master)
    problems = []
    for index in range(0, len(found), 2):
        pair = found[index:index + 2]
        if len(pair) != 2:
            problems.append(f"{pair[0][2]} has no partner")
            continue
        (_, _, left_name, left), (_, _, right_name, right) = pair
        facing = (left["orient"], right["orient"]) in (("MY", "R0"), ("R180", "MX"))
        if not facing or abs(left["y"] - right["y"]) > 1e-3:
            problems.append(f"{left_name} {left['orient']} and {right_name} {right['orient']} do not face each other")
            continue
        channel = (footprint(left, sizes)[2], left["y"], right["x"], footprint(left, sizes)[3])
        inside = [name for name, entry in design.components.items()
                  if entry["placed"] and not master_is_macro(entry["master"]) and
                  channel[0] - 1e-3 < entry["x"] < channel[2] - 1e-3 and channel[1] - 1e-3 < entry["y"] < channel[3]]
        if inside:
            problems.append(f"{len(inside)} cells in the channel of {left_name} ({inside[0]})")
    check.judge(f"{master} facing pairs", not problems and found, "; ".join(problems) or f"{len(found)} macros in pairs")


def master_is_macro(master):
    return master.startswith("fake") or master.startswith("vqc_")


def check_keepouts(design, sizes, check):
    blocks = [(name, footprint(entry, sizes)) for name, entry in design.components.items()
              if master_is_macro(entry["master"])]
    overlaps = []
    for name, entry in design.components.items():
        if master_is_macro(entry["master"]) or not entry["placed"]:
            continue
        x0, y0, x1, y1 = footprint(entry, sizes)
        for block, (bx0, by0, bx1, by1) in blocks:
            if x0 < bx1 - 1e-3 and x1 > bx0 + 1e-3 and y0 < by1 - 1e-3 and y1 > by0 + 1e-3:
                overlaps.append(f"{name} on {block}")
    check.judge("keep-outs", not overlaps, f"{len(overlaps)} cells over macros {overlaps[:2]}")


def edge_of(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_chains(design, check, expect_latch=True):
    loads = {}
    outputs = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if pin in ("QN", "Q", "Y"):
                outputs[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def master(inst):
        return design.components.get(inst, {}).get("master", "")

    # The next flop or latch of a chain, through the buffers and inverters that repair added.
    def next_element(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    return "flop", inst
                if pin == "D" and master(inst).startswith("DLL"):
                    return "latch", inst
            for inst, pin in loads.get(current, []):
                if re.match(r"(BUF|HB|INV)", master(inst)) and inst in outputs:
                    frontier.append(outputs[inst])
        return None, None

    def reaches_scan_out(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in design.nets.get(current, [])):
                return True
            for inst, pin in loads.get(current, []):
                if re.match(r"(BUF|HB|INV)", master(inst)) and inst in outputs:
                    frontier.append(outputs[inst])
        return False

    scan_flops = [name for name, entry in design.components.items() if entry["master"].startswith("SDF")]
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin] = net
    chains = []
    for name in sorted(design.pins):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match or name not in pin_net:
            continue
        net = pin_net[name]
        flops = []
        ends_in_latch = False
        visited = set()
        while net is not None:
            kind, inst = next_element(net)
            if kind is None or inst in visited:
                break
            visited.add(inst)
            net = outputs.get(inst)
            if kind == "flop":
                flops.append(inst)
            elif net is not None and reaches_scan_out(net):
                ends_in_latch = True
                break
        if flops:
            chains.append((int(match.group(1)), len(flops), ends_in_latch, flops[0], flops[-1]))
    if not chains:
        check.judge("scan chains", not scan_flops, f"no chain stitched, {len(scan_flops)} scan flops")
        return []
    total = sum(chain[1] for chain in chains)
    longest = max(chain[1] for chain in chains)
    shortest = min(chain[1] for chain in chains)
    check.judge("chain flops", total == len(scan_flops), f"{total} flops in chains of {len(scan_flops)} scan flops")
    check.judge("chain length", longest <= MAX_CHAIN, f"{len(chains)} chains, longest {longest} flops")
    check.judge("chain balance", shortest >= (1 - CHAIN_SPREAD) * longest, f"shortest {shortest}, longest {longest}")
    if expect_latch:
        open_ends = [chain[0] for chain in chains if not chain[2]]
        check.judge("chain end latches", not open_ends, f"chains without an end latch {open_ends[:5]}")
    return chains


def check_tag_column(design, sizes, check):
    # Tag macros stand in one column against the west edge, turned so that their pins face east
    # into the logic, with every origin on a whole M4 pitch.
    x0, y0, x1, y1 = design.die
    found = macros(design, sizes, "fakeram7_64x28")
    problems = []
    for _, _, name, entry in found:
        if entry["orient"] != "MY":
            problems.append(f"{name} {entry['orient']}, pins away from the logic")
        if not 0 <= entry["x"] - x0 < 0.048:
            problems.append(f"{name} at x {entry['x']}, off the west edge")
        pitches = (entry["y"] - y0) / 0.048
        if abs(pitches - round(pitches)) > 0.01:
            problems.append(f"{name} at y {entry['y']}, off the M4 pitch")
    # Two M4 pitches between neighbours keep the wire into a macro's lowest pin clear of the
    # obstruction below it.
    for (_, lower_y, lower, entry), (_, upper_y, upper, _) in zip(found, found[1:]):
        if abs(upper_y - footprint(entry, sizes)[3] - 0.096) > 1e-3:
            problems.append(f"{lower} and {upper} not two M4 pitches apart")
    check.judge("fakeram7_64x28 column", found and not problems,
                "; ".join(problems[:3]) or f"{len(found)} macros against the west edge, pins east")


def edge_order(design, groups, edge):
    # Each group's span along the edge, counted from the inner corner (the south-east in R0).
    x0, y0, x1, y1 = design.die
    spans = []
    for prefixes in groups:
        along = [x1 - pin["x"] if edge == "south" else pin["y"] - y0 for name, pin in design.pins.items()
                 if name.startswith(prefixes) and pin["x"] is not None]
        spans.append((min(along), max(along)) if along else None)
    ordered = all(spans) and all(spans[index][1] < spans[index + 1][0] for index in range(len(spans) - 1))
    detail = ", ".join(f"{prefixes[0]} {span[0]:.2f}-{span[1]:.2f}" if span else f"{prefixes[0]} missing"
                       for prefixes, span in zip(groups, spans))
    return ordered, detail


def check_slice(design, sizes, settings, check, utilization_range):
    value = utilization(design, sizes)
    low, high = utilization_range
    check.judge("utilization", low <= value <= high, f"{value:.1f}% of the partition, placed, range {low}-{high}%")
    check_keepouts(design, sizes, check)
    check_facing_pairs(design, sizes, "fakeregfile_128x64", check)
    check_tag_column(design, sizes, check)
    x0, y0, x1, y1 = design.die
    state = macros(design, sizes, "fakeregfile_128x64")
    tags = macros(design, sizes, "fakeram7_64x28")
    # The state macros stand upside down with their origin on the M4 pin grid, up to one M4
    # pitch (0.048 um) below the north edge. The tag column keeps 8 um of rows below their
    # 1 um halo, where the west channel's wires leave.
    north = all(0 <= y1 - footprint(entry, sizes)[3] < 0.048 + 1e-3 for *_, entry in state)
    state_bottom = min((entry["y"] for *_, entry in state), default=y1)
    column_top = max((footprint(entry, sizes)[3] for *_, entry in tags), default=y1)
    clear = state_bottom - column_top >= 9.0 - 1e-3
    check.judge("macro edges", state and tags and north and clear,
                f"state macros flush north down to {state_bottom:.3f} um, tag column up to {column_top:.3f} um")
    # Update lanes and responses face the east-west arm on M5, the rest the north-south arm on
    # M6; the die's own edges, north and west, hold none.
    south = ("upd_", "rsp_")
    wrong = [name for name, pin in design.pins.items()
             if (edge_of(design, pin), pin["layer"]) != (("south", "M5") if name.startswith(south) else ("east", "M6"))]
    check.judge("pin side", not wrong, f"{len(wrong)} pins off their edge or layer {wrong[:3]}")
    ordered, detail = edge_order(design, [("rsp_",), ("upd_",)], "south")
    check.judge("pin order south", ordered, "from the inner corner: " + detail)
    ordered, detail = edge_order(design, [("clk", "rst_n", "cfg_rst_n"), ("rreq_", "rret_", "wb_"),
                                          ("cbus_", "ctl_", "sts_", "bist_"), ("scan_",)], "east")
    check.judge("pin order east", ordered, "from the inner corner: " + detail)
    # The scan ports stand in the outer tenth of the east edge, next to the die edge that holds
    # their pair's top ports, so that no scan net runs along the north-south arm.
    scan_y = [pin["y"] for name, pin in design.pins.items() if name.startswith("scan_")]
    outer = bool(scan_y) and min(scan_y) >= y0 + 0.9 * (y1 - y0)
    check.judge("scan pins outer", outer,
                f"scan pins from {min(scan_y, default=0):.2f} um, outer tenth from {y0 + 0.9 * (y1 - y0):.2f} um")
    check_chains(design, check)


def check_top(design, sizes, settings, check, arm_limit):
    slices = {name: entry for name, entry in design.components.items() if entry["master"] == "vqc_slice"}
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    check.judge("aspect", abs(ratio - 1.5) < 0.02, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.3f}")
    expect = {"u_slice0": ("R0", "west", "north"), "u_slice1": ("MY", "east", "north"),
              "u_slice2": ("MX", "west", "south"), "u_slice3": ("R180", "east", "south")}
    problems = []
    boxes = {}
    for name, (orient, side, level) in expect.items():
        entry = slices.get(name)
        if entry is None:
            problems.append(f"{name} missing")
            continue
        box = footprint(entry, sizes)
        boxes[name] = box
        at_side = abs(box[0] - x0) < 1e-3 if side == "west" else abs(box[2] - x1) < 1e-3
        at_level = abs(box[3] - y1) < 1e-3 if level == "north" else abs(box[1] - y0) < 1e-3
        if entry["orient"] != orient or not (at_side and at_level):
            problems.append(f"{name} {entry['orient']} at ({box[0]:.2f}, {box[1]:.2f})")
    check.judge("slices", not problems, "; ".join(problems) or "R0, MY, MX, R180 at the four corners")
    if len(boxes) == 4:
        vertical = boxes["u_slice1"][0] - boxes["u_slice0"][2]
        horizontal = boxes["u_slice0"][1] - boxes["u_slice2"][3]
        check.judge("arms", 0 < vertical <= arm_limit and 0 < horizontal <= arm_limit,
                    f"north-south arm {vertical:.2f} um, east-west arm {horizontal:.2f} um, limit {arm_limit}")
        buffers = macros(design, sizes, "fakeregfile_128x64")
        in_arm = all(boxes["u_slice0"][2] - 1e-3 <= footprint(e, sizes)[0] and footprint(e, sizes)[2] <= boxes["u_slice1"][0] + 1e-3
                     and footprint(e, sizes)[1] >= boxes["u_slice0"][1] - 1e-3 for *_, e in buffers)
        check.judge("record buffers", len(buffers) == 2 and in_arm, f"{len(buffers)} buffers in the north arm")
    check_keepouts(design, sizes, check)
    sides = {"enq_": "west", "crd_": "west", "rsp_": "east", "rm_": "north", "cfg_": "south", "tck": "south",
             "tms": "south", "tdi": "south", "tdo": "south", "trst_n": "south", "clk": "south"}
    wrong = []
    for name, pin in design.pins.items():
        for prefix, side in sides.items():
            if name.startswith(prefix) and edge_of(design, pin) != side:
                wrong.append(f"{name} on {edge_of(design, pin)}")
                break
    if len(boxes) == 4:
        band = (boxes["u_slice2"][3], boxes["u_slice0"][1])
        for name, pin in design.pins.items():
            if edge_of(design, pin) in ("west", "east") and not band[0] <= pin["y"] <= band[1]:
                wrong.append(f"{name} outside the arm")
        # A north or south port over a slice could reach the spine only down M7 into the
        # east-west arm.
        span = (boxes["u_slice0"][2], boxes["u_slice1"][0])
        for name, pin in design.pins.items():
            if edge_of(design, pin) in ("north", "south") and not span[0] <= pin["x"] <= span[1]:
                wrong.append(f"{name} outside the north-south arm")
    check.judge("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")
    chains = check_chains(design, check)
    if len(boxes) == 4 and chains:
        west, east = boxes["u_slice0"][2], boxes["u_slice1"][0]
        south, north = boxes["u_slice2"][3], boxes["u_slice0"][1]

        def arm_at(x, y):
            if west <= x <= east:
                return "south" if y < south else "north" if y > north else "centre"
            if south <= y <= north:
                return "west" if x < west else "east"
            return "slice"

        # Each of the top's own chains has its ports on the edges of the arms that hold its first
        # and last flops, so no wire between a port and its chain crosses a centre cut.
        wrong = []
        for index, _, _, first, last in chains:
            for port, flop in ((f"scan_in[{index}]", first), (f"scan_out[{index}]", last)):
                x0, y0, x1, y1 = footprint(design.components[flop], sizes)
                pin_arm = arm_at(design.pins[port]["x"], design.pins[port]["y"])
                flop_arm = arm_at((x0 + x1) / 2, (y0 + y1) / 2)
                if pin_arm != flop_arm:
                    wrong.append(f"{port} {pin_arm}, {flop} {flop_arm}")
        check.judge("chain ports by arm", not wrong,
                    f"{len(chains)} chains; ports away from their end flops' arm: {len(wrong)} {wrong[:2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--top-layer", required=True, help="highest signal layer of the level")
    parser.add_argument("--utilization", nargs=2, type=float, default=[50.0, 56.0])
    parser.add_argument("--arm", type=float, default=10.0)
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    settings = config_values(args.config)
    check = Checker()
    check_common(design, sizes, settings, args.top_layer, check)
    if args.level == "slice":
        check_slice(design, sizes, settings, check, args.utilization)
    else:
        check_top(design, sizes, settings, check, args.arm)
    print(f"{'FAIL' if check.failed else 'PASS'} floorplan {args.level}: {check.failed} checks failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
