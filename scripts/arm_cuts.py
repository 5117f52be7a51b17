#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import Def, footprint, lef_sizes  # noqa: E402

ARMS = ("west", "east", "north", "south")
CLASSES = ("update", "response", "record", "configuration", "BIST", "scan", "ports", "clock", "other")
SLICE_CLASSES = (
    ("clock", ("clk",)),
    ("scan", ("scan_",)),
    ("update", ("upd_",)),
    ("response", ("rsp_",)),
    ("record", ("rreq_", "rret_", "wb_")),
    ("configuration", ("cbus_", "ctl_", "sts_", "rst_n", "cfg_rst_n")),
    ("BIST", ("bist_",)),
)
CUT_LAYERS = {"north": ("M3", "M5", "M7"), "south": ("M3", "M5", "M7"),
              "west": ("M2", "M4", "M6"), "east": ("M2", "M4", "M6")}


# NETLIST
# A flat netlist: ports with their widths, and each instance's master and pin connections.
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[{}(),.]")


def bits(name, widths):
    """A net expression's bits, most significant first."""
    name = name.replace(" ", "")
    match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if re.match(r"\d+'", name):
        value = name.split("'")[1][1:]
        return ["constant"] * len(value)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, pin_widths):
        text = re.sub(r"//.*", "", open(path).read())
        self.ports = {}
        widths = {}
        self.instances = {}
        self.nets = defaultdict(list)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) != "wire":
                        self.ports[name] = match.group(1)
                continue
            if words[0] in ("module", "endmodule", "assign") or "(" not in statement:
                continue
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master, name = tokens[0], tokens[1].lstrip("\\").strip()
            self.instances[name] = master
            index = 3
            while index < len(tokens):
                if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                expression = []
                while tokens[index] != ")":
                    if tokens[index] not in "{},":
                        expression.extend(bits(tokens[index].lstrip("\\"), widths))
                    index += 1
                index += 1
                width = pin_widths.get((master, pin))
                if width and len(expression) == width:
                    pins = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
                elif len(expression) == 1:
                    pins = [pin]
                else:
                    sys.exit(f"netlist: {name}.{pin} joins {len(expression)} bits against a pin of {width}")
                for pin_bit, net in zip(pins, expression):
                    if net != "constant":
                        self.nets[net].append((name, pin_bit))
        for port in self.ports:
            for bit in bits(port, widths):
                self.nets[bit].append(("PIN", bit))


# LIBRARY
# Cell sizes and, for the slice and the record buffers, pin positions and bus widths.
def lef_pins(paths, masters):
    pins = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            start = re.match(r"^MACRO\s+(\S+)", line)
            if start:
                master = start.group(1) if start.group(1) in masters else None
            named = re.match(r"^\s+PIN\s+(\S+)", line)
            if named and master:
                pin = named.group(1)
            box = re.match(r"^\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if box and master and pin and (master, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in box.groups())
                pins[(master, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            if re.match(r"^\s+END\s+" + re.escape(pin or "\0") + r"\s*$", line):
                pin = None
    return pins


def bus_widths(pins):
    widths = Counter()
    for master, pin in pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            widths[(master, match.group(1))] = max(widths[(master, match.group(1))], int(match.group(2)) + 1)
    return widths


def place_point(point, component, size):
    x, y = point
    width, height = size
    if component["orient"] in ("MY", "R180"):
        x = width - x
    if component["orient"] in ("MX", "R180"):
        y = height - y
    return component["x"] + x, component["y"] + y


# UNITS
def read_arm_units(path):
    text = open(path).read()
    match = re.search(r"set ::arm_units \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"{path}: no arm_units table")
    table = {}
    for arm, patterns in re.findall(r"(\w+)\s*\{([^}]*)\}", match.group(1)):
        for prefix in patterns.split():
            table[prefix] = arm
    return table


def unit_of(name, table):
    best = None
    for prefix in table:
        if (name == prefix or name.startswith(prefix + ".")) and (best is None or len(prefix) > len(best)):
            best = prefix
    return best


def cell_arms(netlist, table, fixed):
    """Arm of each top cell. A unit's cells stand in its arm, as the floorplan's regions hold
    them through global placement; a cell of no unit goes where most of its connections are."""
    arms = {}
    home = {}
    for name, master in netlist.instances.items():
        # Tie cells are copied for each load by the floorplan and stand beside it.
        if master == "vqc_slice" or master.startswith("TIE"):
            continue
        prefix = unit_of(name, table)
        home[name] = table[prefix] if prefix else None
        arms[name] = home[name]
    free = {name for name in arms if home[name] is None}
    neighbours = defaultdict(list)
    for net, terms in netlist.nets.items():
        cells = [inst for inst, _ in terms if inst in arms]
        regions = [fixed.get((inst, pin)) for inst, pin in terms if inst not in arms]
        regions = [region for region in regions if region in ARMS]
        weight = 1.0 / max(1, len(cells) + len(regions) - 1)
        for inst in cells:
            if inst in free:
                neighbours[inst].extend((other, weight) for other in cells if other != inst)
                neighbours[inst].extend((region, weight) for region in regions)
    for _ in range(10):
        found = {}
        for name in free:
            votes = Counter()
            for other, weight in neighbours[name]:
                arm = other if other in ARMS else arms[other]
                if arm:
                    votes[arm] += weight
            if home[name]:
                votes[home[name]] += 1e-3
            if votes:
                best = votes.most_common(1)[0][0]
                if best != arms[name]:
                    found[name] = best
        if not found:
            break
        arms.update(found)
    return arms


# GEOMETRY
class Spine:
    def __init__(self, design, sizes):
        self.die = design.die
        boxes = {name: footprint(entry, sizes) for name, entry in design.components.items()
                 if entry["master"] == "vqc_slice"}
        if len(boxes) != 4:
            sys.exit(f"expected four slices, found {sorted(boxes)}")
        self.west = boxes["u_slice0"][2]
        self.east = boxes["u_slice1"][0]
        self.south = boxes["u_slice2"][3]
        self.north = boxes["u_slice0"][1]

    def rectangles(self):
        x0, y0, x1, y1 = self.die
        return {
            "west": (x0, self.south, self.west, self.north),
            "east": (self.east, self.south, x1, self.north),
            "north": (self.west, self.north, self.east, y1),
            "south": (self.west, y0, self.east, self.south),
            "centre": (self.west, self.south, self.east, self.north),
        }

    def region(self, x, y, margin=0.5):
        """Where a point on the top's wiring lies: an arm, the centre, or over a slice."""
        in_columns = self.west - margin <= x <= self.east + margin
        in_band = self.south - margin <= y <= self.north + margin
        if in_columns and in_band:
            return "centre"
        if in_band:
            return "west" if x < self.west else "east"
        if in_columns:
            return "south" if y < self.south else "north"
        return None

    def port_region(self, pin):
        """A port over a slice reaches its arm only down M7, into the east-west arm."""
        x, y = pin["x"], pin["y"]
        found = self.region(x, y, margin=0.0)
        if found:
            return found
        x0, y0, x1, y1 = self.die
        if y <= y0 + 1 or y >= y1 - 1:
            return "west" if x < self.west else "east"
        return None


def row_area(def_path, rectangles):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = Counter()
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0, y0 = int(x) / units, int(y) / units
        x1, y1 = x0 + int(count) * int(step) / units, y0 + 0.27
        for name, (a0, b0, a1, b1) in rectangles.items():
            width = min(x1, a1) - max(x0, a0)
            height = min(y1, b1) - max(y0, b0)
            if width > 0 and height > 0.135:
                area[name] += width * 0.27
    return area


def cut_tracks(def_path, spine):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = Counter()
    for axis, start, count, step, layer in re.findall(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        start, step = int(start) / units, int(step) / units
        for cut, layers in CUT_LAYERS.items():
            if layer not in layers:
                continue
            if cut in ("north", "south") and axis == "X":
                low, high = spine.west, spine.east
            elif cut in ("west", "east") and axis == "Y":
                low, high = spine.south, spine.north
            else:
                continue
            tracks[cut] += sum(1 for index in range(int(count)) if low <= start + index * step < high)
    return tracks


# NET CLASSES
def slice_class(pin):
    for name, prefixes in SLICE_CLASSES:
        if pin.split("[")[0] in prefixes or pin.startswith(tuple(p for p in prefixes if p.endswith("_"))):
            return name
    return "other"


def unit_class(names):
    text = " ".join(names)
    if "bist" in text or "march" in text:
        return "BIST"
    if "u_cfg" in text or "u_tap" in text:
        return "configuration"
    if "u_recport" in text or "u_record_" in text:
        return "record"
    if "u_egress" in text:
        return "response"
    if "u_ingress" in text:
        return "update"
    return "other"


def port_class(port):
    if port.startswith("scan_") or port in ("scan_en", "test_mode"):
        return "scan"
    if port == "clk":
        return "clock"
    return "ports"


# TOP CHAINS
# The flow walks the arms in the table's scan order, each arm's flops together, and cuts the
# walk into chains of equal length. A chain crosses the cuts where it passes from one arm to the
# next, and where a port stands in another arm than the flop beside it.
def read_scan_order(path):
    match = re.search(r"set ::scan_arm_order \{([^}]*)\}", open(path).read())
    if not match or sorted(match.group(1).split()) != sorted(ARMS):
        sys.exit(f"{path}: no scan_arm_order naming the four arms")
    return match.group(1).split()


def chain_crossings(order, flops_by_arm, chain_ports):
    walk = [arm for arm in order for _ in range(flops_by_arm.get(arm, 0))]
    chains = len(chain_ports)
    crossings = Counter()
    plan = []
    start = 0
    for chain, (port_in, port_out) in enumerate(chain_ports):
        length = len(walk) // chains + (1 if chain < len(walk) % chains else 0)
        stops = [port_in] + walk[start:start + length] + [port_out]
        start += length
        walked = [arm for index, arm in enumerate(stops[1:-1]) if index == 0 or arm != stops[index]]
        crossed_cuts = Counter()
        for first, second in zip(stops, stops[1:]):
            for cut in crossed({first, second}):
                crossed_cuts[cut] += 1
        crossings.update(crossed_cuts)
        plan.append((chain, length, walked, port_in, port_out, crossed_cuts))
    return crossings, plan


def crossed(regions):
    regions = {region for region in regions if region}
    return [arm for arm in ARMS if arm in regions and len(regions - {arm}) > 0]


# BUDGET
def budget(args):
    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    masters = {"vqc_slice"} | {entry["master"] for entry in design.components.values() if entry["master"].startswith("fake")}
    pins = lef_pins(args.lef, masters)
    netlist = Netlist(args.netlist, bus_widths(pins))
    spine = Spine(design, sizes)
    table = read_arm_units(args.arms)
    table.update(dict(move.split("=") for move in args.move))
    rectangles = spine.rectangles()

    # Slice pins by the arm or the corner that they face, or as the slice's pin map would put
    # them with a class on another edge.
    slice_edges = {}
    slice_size = sizes["vqc_slice"]
    overrides = dict(item.split("=") for item in args.slice_edge)
    for (master, pin), point in pins.items():
        if master != "vqc_slice":
            continue
        for name, entry in design.components.items():
            if entry["master"] != "vqc_slice":
                continue
            x, y = place_point(point, entry, slice_size)
            slice_edges[(name, pin)] = spine.region(x, y, margin=0.5)
            wanted = overrides.get(slice_class(pin))
            if wanted == "corner":
                slice_edges[(name, pin)] = "centre"
            elif wanted:
                along = {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}[entry["orient"]]
                across = {"R0": "north", "MY": "north", "MX": "south", "R180": "south"}[entry["orient"]]
                slice_edges[(name, pin)] = along if wanted == "south" else across
    used = {(inst, pin) for terms in netlist.nets.values() for inst, pin in terms}
    outer = sorted({pin for (name, pin), region in slice_edges.items() if region is None and (name, pin) in used})
    port_regions = {}
    for name, pin in design.pins.items():
        port_regions[name] = spine.port_region(pin) if pin["x"] is not None else None
    off_arm = sorted(name for name, region in port_regions.items() if region is None)

    fixed = dict(slice_edges)
    fixed.update({("PIN", name): region for name, region in port_regions.items()})
    arms = cell_arms(netlist, table, fixed)
    unplaced = [name for name, arm in arms.items() if arm is None]
    if unplaced:
        sys.exit(f"{len(unplaced)} top cells have no arm and no neighbour with one: {unplaced[:5]}")

    missing = sorted({pin for terms in netlist.nets.values() for inst, pin in terms
                      if netlist.instances.get(inst) == "vqc_slice" and (inst, pin) not in slice_edges})
    if missing:
        sys.exit(f"slice pins of the netlist that the slice's LEF lacks: {missing[:6]}")

    ties = {net for net, terms in netlist.nets.items()
            if any(netlist.instances.get(inst, "").startswith("TIE") for inst, _ in terms)}

    # Each net's regions and class.
    counts = {arm: Counter() for arm in ARMS}
    examples = defaultdict(list)
    for net, terms in netlist.nets.items():
        if net in ties or len(terms) < 2:
            continue
        regions = set()
        kind = None
        units = set()
        for inst, pin in terms:
            if inst == "PIN":
                regions.add(port_regions.get(pin))
                kind = kind or port_class(pin)
            elif netlist.instances[inst] == "vqc_slice":
                regions.add(slice_edges.get((inst, pin)))
                kind = slice_class(pin) if kind in (None, "ports") else kind
            else:
                regions.add(arms[inst])
                prefix = unit_of(inst, table)
                units.add(prefix or "")
        if net == "clk":
            kind = "clock"
        kind = kind or unit_class(units)
        for cut in crossed(regions):
            counts[cut][kind] += 1
            if len(examples[(cut, kind)]) < 3:
                examples[(cut, kind)].append(net)

    # scan_en reaches every scan flop after the swap, and the top's chains are stitched after
    # placement: both are modelled from the flops in each arm.
    scan_flops = Counter()
    for name, master in netlist.instances.items():
        if master.startswith("DFF") and not name.startswith(("u_tap.", "u_core_reset_sync", "u_cfg_reset_sync")):
            scan_flops[arms[name]] += 1
    enable_regions = {port_regions.get("scan_en")} | {arm for arm, count in scan_flops.items() if count}
    for cut in crossed(enable_regions):
        counts[cut]["scan"] += 1
    chain_ports = []
    slice_nets = {net for net, terms in netlist.nets.items() if any(netlist.instances.get(inst) == "vqc_slice" for inst, _ in terms)}
    top_in = sorted((name for name in design.pins if name.startswith("scan_in[") and name not in slice_nets),
                    key=lambda name: int(name[8:-1]))
    for name in top_in:
        partner = "scan_out" + name[7:]
        chain_ports.append((port_regions.get(name), port_regions.get(partner)))
    plan = []
    if chain_ports:
        crossings, plan = chain_crossings(read_scan_order(args.arms), scan_flops, chain_ports)
        for cut, number in crossings.items():
            counts[cut]["scan"] += number

    # CUTS
    tracks = cut_tracks(args.def_file, spine)
    verdict = 0
    print(f"arms: north-south x {spine.west:.3f} to {spine.east:.3f}, east-west y {spine.south:.3f} to {spine.north:.3f}")
    print(f"slice pins facing no arm: {len(outer)} {outer[:4]}")
    print(f"ports outside the arms' spans: {len(off_arm)} {off_arm[:4]}")
    print(f"top chains: {len(chain_ports)} over {sum(scan_flops.values())} scan flops "
          f"({', '.join(f'{arm} {scan_flops[arm]}' for arm in ARMS)}); tie nets left out: {len(ties)}")
    for chain, length, walked, port_in, port_out, crossed_cuts in plan:
        cuts = ", ".join(f"{cut} {number}" for cut, number in sorted(crossed_cuts.items())) or "none"
        print(f"  chain {chain}: {length} flops in {' then '.join(walked)}, scan_in {port_in}, scan_out {port_out}, "
              f"cuts crossed: {cuts}")
    print()
    print(f"{'cut':6s} " + " ".join(f"{kind[:7]:>7s}" for kind in CLASSES) + f" {'total':>6s} {'usable':>7s} {'share':>6s}")
    for cut in ARMS:
        total = sum(counts[cut].values())
        usable = tracks[cut] * (1 - args.adjustment)
        share = 100.0 * total / usable if usable else 100.0
        print(f"{cut:6s} " + " ".join(f"{counts[cut][kind]:7d}" for kind in CLASSES) +
              f" {total:6d} {usable:7.0f} {share:5.1f}%")
    print()
    for cut in ARMS:
        total = sum(counts[cut].values())
        limit = args.cut_limit * tracks[cut] * (1 - args.adjustment)
        ok = total <= limit and not outer and not off_arm
        verdict |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {cut} cut: {total} nets, limit {limit:.0f} "
              f"({100 * args.cut_limit:.0f}% of {tracks[cut]} tracks less {100 * args.adjustment:.0f}%)")

    # AREAS
    flop_growth = sizes["SDFHx1_ASAP7_75t_R"][0] * sizes["SDFHx1_ASAP7_75t_R"][1] - \
        sizes["DFFHQNx1_ASAP7_75t_R"][0] * sizes["DFFHQNx1_ASAP7_75t_R"][1]
    area = Counter()
    by_unit = Counter()
    for name, arm in arms.items():
        master = netlist.instances[name]
        if master.startswith(("fake", "TAP")):
            continue
        width, height = sizes[master]
        area[arm] += width * height
        by_unit[(arm, unit_of(name, table) or "(by neighbours)")] += width * height
    for arm, count in scan_flops.items():
        area[arm] += count * flop_growth
    taps = Counter()
    for entry in design.components.values():
        if entry["placed"] and entry["master"].startswith("TAPCELL"):
            x0, y0, x1, y1 = footprint(entry, sizes)
            taps[spine.region((x0 + x1) / 2, (y0 + y1) / 2, margin=0.0) or "over a slice"] += (x1 - x0) * (y1 - y0)
    rows = row_area(args.def_file, rectangles)
    print()
    print(f"{'arm':7s} {'cells um2':>10s} {'grown':>8s} {'taps':>6s} {'rows um2':>9s} {'share':>6s} {'limit':>6s}")
    total_used = total_rows = 0.0
    for arm in ARMS + ("centre",):
        grown = area[arm] * (1 + args.growth) + taps[arm]
        total_used += grown
        total_rows += rows[arm]
        share = 100.0 * grown / rows[arm] if rows[arm] else 0.0
        print(f"{arm:7s} {area[arm]:10.1f} {grown:8.1f} {taps[arm]:6.1f} {rows[arm]:9.1f} {share:5.1f}% {100 * args.arm_limit:5.0f}%")
    overall = 100.0 * total_used / total_rows
    print(f"{'spine':7s} {sum(area.values()):10.1f} {total_used:8.1f} {sum(taps[arm] for arm in ARMS + ('centre',)):6.1f} "
          f"{total_rows:9.1f} {overall:5.1f}% {100 * args.spine_limit:5.0f}%")
    print()
    for arm in ARMS:
        grown = area[arm] * (1 + args.growth) + taps[arm]
        ok = rows[arm] > 0 and grown <= args.arm_limit * rows[arm]
        verdict |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {arm} arm: {grown:.1f} um2 of {rows[arm]:.1f} um2 of rows")
    ok = overall <= 100 * args.spine_limit
    verdict |= not ok
    print(f"{'PASS' if ok else 'FAIL'} spine: {overall:.1f}% of its rows")
    print("\nunits by arm (um2 before growth)")
    for (arm, unit), value in sorted(by_unit.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"  {arm:7s} {unit:40s} {value:8.1f}")
    if args.examples:
        print("\nexample nets")
        for (cut, kind), nets in sorted(examples.items()):
            print(f"  {cut:6s} {kind:14s} {' '.join(nets)}")
    return verdict


# ROUTED
# After a global route: nets whose guides cross each centre cut, on the layers that cross it, and
# the router's overflow there.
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


def congestion_at(path, kind, along, at, low, high):
    overflow = 0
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
    return overflow


def routed(args):
    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    spine = Spine(design, sizes)
    guides = read_guides(args.guide, design.units) if args.guide else {}
    tracks = cut_tracks(args.def_file, spine)
    lines = {
        "north": ("y", spine.north, spine.west, spine.east, "Vertical"),
        "south": ("y", spine.south, spine.west, spine.east, "Vertical"),
        "west": ("x", spine.west, spine.south, spine.north, "Horizontal"),
        "east": ("x", spine.east, spine.south, spine.north, "Horizontal"),
    }
    if args.guide:
        print(f"{'cut':6s} {'nets':>6s} {'usable':>7s} {'share':>6s} {'overflow':>9s}")
    for cut, (along, at, low, high, kind) in lines.items() if args.guide else ():
        nets = set()
        for net, boxes in guides.items():
            for x0, y0, x1, y1, layer in boxes:
                if layer not in CUT_LAYERS[cut]:
                    continue
                if along == "y" and y0 < at < y1 and low <= (x0 + x1) / 2 < high:
                    nets.add(net)
                elif along == "x" and x0 < at < x1 and low <= (y0 + y1) / 2 < high:
                    nets.add(net)
        usable = tracks[cut] * (1 - args.adjustment)
        overflow = congestion_at(args.congestion, kind, along, at, low, high) if args.congestion else 0
        print(f"{cut:6s} {len(nets):6d} {usable:7.0f} {100.0 * len(nets) / usable:5.1f}% {overflow:9d}")

    # Placed cell area over row area in each arm.
    rectangles = spine.rectangles()
    rows = row_area(args.def_file, rectangles)
    used = Counter()
    for entry in design.components.values():
        if not entry["placed"] or entry["master"].startswith(("vqc_", "fake", "FILLER", "DECAP")):
            continue
        x0, y0, x1, y1 = footprint(entry, sizes)
        region = spine.region((x0 + x1) / 2, (y0 + y1) / 2, margin=0.0)
        used[region or "over a slice"] += (x1 - x0) * (y1 - y0)
    print(f"\n{'arm':7s} {'cells um2':>10s} {'rows um2':>9s} {'share':>6s}")
    for arm in ARMS + ("centre",):
        print(f"{arm:7s} {used[arm]:10.1f} {rows[arm]:9.1f} {100.0 * used[arm] / rows[arm]:5.1f}%")
    spine_used = sum(used[arm] for arm in ARMS + ("centre",))
    print(f"{'spine':7s} {spine_used:10.1f} {sum(rows.values()):9.1f} {100.0 * spine_used / sum(rows.values()):5.1f}%")

    # The placed cells, taps included, against the specification's shares of the rows.
    print()
    failed = False
    for arm in ARMS:
        share = used[arm] / rows[arm]
        failed |= share > args.arm_limit
        print(f"{'FAIL' if share > args.arm_limit else 'PASS'} {arm} arm: {100.0 * share:.1f}% of its rows, "
              f"limit {100.0 * args.arm_limit:.0f}%")
    share = spine_used / sum(rows.values())
    failed |= share > args.spine_limit
    print(f"{'FAIL' if share > args.spine_limit else 'PASS'} spine: {100.0 * share:.1f}% of its rows, "
          f"limit {100.0 * args.spine_limit:.0f}%")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    before = commands.add_parser("budget", help="cut counts and arm areas before placement")
    before.add_argument("--netlist", required=True)
    before.add_argument("--def", dest="def_file", required=True, help="the top's floorplan, with its pins and slices")
    before.add_argument("--lef", nargs="+", required=True)
    before.add_argument("--arms", required=True, help="the Tcl file with the arm_units table")
    before.add_argument("--move", nargs="*", default=[], help="PREFIX=ARM, to recount with a unit moved")
    before.add_argument("--slice-edge", nargs="*", default=[], help="CLASS=south|east|corner, slice pins of a class on another edge (R0)")
    before.add_argument("--growth", type=float, default=0.10, help="repair and clock tree on top of the scan netlist")
    before.add_argument("--cut-limit", type=float, default=0.60)
    before.add_argument("--arm-limit", type=float, default=0.70)
    before.add_argument("--spine-limit", type=float, default=0.60)
    before.add_argument("--adjustment", type=float, default=0.25, help="the global router's capacity reduction")
    before.add_argument("--examples", action="store_true")
    after = commands.add_parser("routed", help="nets and overflow at the cuts after a global route")
    after.add_argument("--def", dest="def_file", required=True)
    after.add_argument("--lef", nargs="+", required=True)
    after.add_argument("--guide", help="the global route's guides; without them only the arms' density")
    after.add_argument("--congestion")
    after.add_argument("--adjustment", type=float, default=0.25)
    after.add_argument("--arm-limit", type=float, default=0.70)
    after.add_argument("--spine-limit", type=float, default=0.60)
    args = parser.parse_args()
    if args.command == "budget":
        sys.exit(budget(args))
    sys.exit(routed(args))


if __name__ == "__main__":
    main()
