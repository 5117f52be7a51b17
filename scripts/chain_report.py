#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, ReadError, Verdict  # noqa: E402

OUTPUT_PINS = {"Q", "QN", "Y", "GCLK"}
SYNCHRONIZERS = ("sync_2ff", "reset_sync")
FIRST_STAGE = "first_q"
AXI_GATE = "u_axi_clock_gate"


def is_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return master.startswith("DLL") or master.startswith("DHL")


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def port_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


class Level:
    def __init__(self, name, design):
        self.name = name
        self.design = design
        self.driver = {}
        self.loads = {}
        self.output = {}
        self.clock = {}
        self.inputs = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                elif pin in OUTPUT_PINS or pin.startswith("scan_out"):
                    self.driver[net] = (inst, pin)
                    self.output[(inst, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
                    self.inputs.setdefault(inst, []).append(net)
                    if pin == "CLK":
                        self.clock[inst] = net

    def master(self, inst):
        return self.design.components.get(inst, {}).get("master", "")

    def out_net(self, inst):
        for pin in ("QN", "Q", "Y"):
            if (inst, pin) in self.output:
                return self.output[(inst, pin)]
        return None

    # The scan elements that a net reaches through the repeaters that repair added, each with
    # the parity of the inverters passed on the way.
    def next_elements(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin, parity))
                elif pin == "SI" and is_flop(master):
                    found.append(("flop", inst, parity))
                elif pin == "D" and is_latch(master):
                    found.append(("latch", inst, parity))
                elif pin.startswith("scan_in") and master == "vqc_slice":
                    found.append(("slice", (inst, pin), parity))
                elif is_repeater(master) and self.out_net(inst):
                    frontier.append((self.out_net(inst), parity ^ is_inverter(master)))
        return found

    # The element that drives a net, back through repeaters, with the inverters passed.
    def source_of(self, net):
        seen = set()
        parity = 0
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None
            master = self.master(inst)
            if is_repeater(master):
                parity ^= is_inverter(master)
                inputs = self.inputs.get(inst, [])
                net = inputs[0] if inputs else None
                continue
            return inst, pin, parity
        return None

    # The clock branch of a register (the port at the root, or the clock gate that it hangs on)
    # and the parity of the inverters between that root and its clock pin.
    def branch(self, inst):
        net = self.clock.get(inst)
        seen = set()
        parity = 0
        while net is not None and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return f"undriven net {net}", parity
            if source == "PIN":
                return f"clock tree of port {pin}", parity
            master = self.master(source)
            if master.startswith("ICG"):
                return f"gated branch {source}", parity
            if is_repeater(master):
                parity ^= is_inverter(master)
                inputs = self.inputs.get(source, [])
                net = inputs[0] if inputs else None
                continue
            return f"{master} {source}", parity
        return "no clock", parity

    def domain(self, inst):
        """Clock name, edge and branch of a flop or latch, as the report prints them."""
        branch, parity = self.branch(inst)
        if branch == "clock tree of port clk":
            clock = "core_clk" if self.name == "top" else "core_clk (slice pin clk)"
        elif branch.startswith(f"gated branch {AXI_GATE}"):
            clock = f"axi_clk ({branch}, open in shift)"
        else:
            clock = branch
        master = self.master(inst)
        if is_flop(master):
            rising = master.startswith("SDFH") != bool(parity)
            edge = "rising edge" if rising else "falling edge"
        else:
            low = master.startswith("DLL") != bool(parity)
            edge = "open while the clock is low" if low else "open while the clock is high"
        return clock, edge

    def where(self, inst):
        entry = self.design.components.get(inst, {})
        if entry.get("x") is None:
            return "unplaced"
        return f"({entry['x']:.3f}, {entry['y']:.3f}) um"


def synchronizer_instances(rtl_dir):
    names = set()
    pattern = re.compile(rf"\b({'|'.join(SYNCHRONIZERS)})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.S)
    files = glob.glob(os.path.join(rtl_dir, "*.sv"))
    if not files:
        raise ReadError(f"no RTL in {rtl_dir}")
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        for module, inst in pattern.findall(text):
            if module != inst:
                names.add(inst)
    return names


def is_first_stage(name, synchronizers):
    return any(re.search(rf"(^|\.){re.escape(inst)}\.{FIRST_STAGE}\b", name) for inst in synchronizers)


def package_counts(path):
    counts = {}
    for name in ("SLICE_CHAINS", "TOP_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
        if not match:
            raise ReadError(f"{path}: no {name}")
        counts[name] = int(match.group(1))
    return counts


def trace(level, port, verdict):
    """Walk one chain from its scan input port; gives the chain or None when it breaks.

    Elements are (kind, name, parity), where parity is that of the inversions from the scan
    input to the element's data input, so a flop holds the scan input's bit xor its parity."""
    chain = {"port": port, "elements": [], "flops": [], "latches": [], "slice": None, "end": None, "parity": 0}
    net = level.design.pins[port]["net"]
    parity = 0
    previous_flop = None
    seen = set()
    while True:
        found = level.next_elements(net)
        if len(found) != 1:
            verdict.fail(f"{level.name} chain {port}", f"after {len(chain['flops'])} flops the chain reaches {len(found)} scan elements {found[:3]}")
            return None
        kind, element, step = found[0]
        parity ^= step
        if kind == "port":
            chain["end"] = element
            chain["parity"] = parity
            return chain
        if kind == "slice":
            chain["slice"] = element
            chain["parity"] = parity
            return chain
        if element in seen:
            verdict.fail(f"{level.name} chain {port}", f"loops back to {element}")
            return None
        seen.add(element)
        chain["elements"].append((kind, element, parity))
        if kind == "flop":
            chain["flops"].append(element)
            previous_flop = element
            parity ^= 1
        else:
            ahead = level.next_elements(level.out_net(element) or "")
            at_end = len(ahead) == 1 and ahead[0][0] == "port"
            chain["latches"].append((element, previous_flop, at_end))
        net = level.out_net(element)
        if net is None:
            verdict.fail(f"{level.name} chain {port}", f"{element} drives no net")
            return None


def segments(level, chain):
    """Runs of consecutive flops on one clock branch and edge: (first, last, clock, edge)."""
    runs = []
    for position, flop in enumerate(chain["flops"], 1):
        clock, edge = level.domain(flop)
        if runs and runs[-1][2:] == [clock, edge]:
            runs[-1][1] = position
        else:
            runs.append([position, position, clock, edge])
    return runs


def latch_place(level, chain, latch, previous, at_end):
    if at_end:
        edge = "slice" if level.name == "slice" else "block"
        return f"chain end at the {edge} edge, before {chain['end']}"
    flops = chain["flops"]
    following = flops[flops.index(previous) + 1] if previous in flops and flops.index(previous) + 1 < len(flops) else None
    before = level.domain(previous)[0] if previous else "the scan input"
    after = level.domain(following)[0] if following else "the scan output"
    return f"clock domain change from {before} to {after}"


def check_level(level, verdict, expected):
    ports = sorted((p for p in level.design.pins if re.match(r"scan_in\[\d+\]$", p)), key=port_index)
    if not ports:
        verdict.fail(f"{level.name} ports", "no scan_in ports")
    chains = []
    for port in ports:
        chain = trace(level, port, verdict)
        if chain is not None:
            chains.append(chain)
    own = [chain for chain in chains if chain["slice"] is None]
    verdict.judge(f"{level.name} chain count", len(own) == expected, f"{len(own)} chains of its own, {expected} in the package")
    for chain in own:
        index = port_index(chain["port"])
        if chain["end"] != f"scan_out[{index}]":
            verdict.fail(f"{level.name} chain {index}", f"enters at {chain['port']} and leaves at {chain['end']}")
    flops = {name for name, entry in level.design.components.items() if is_flop(entry["master"])}
    chained = [flop for chain in own for flop in chain["flops"]]
    verdict.judge(f"{level.name} scan flops", sorted(chained) == sorted(flops),
                  f"{len(chained)} flop places in chains, {len(set(chained))} distinct, of {len(flops)} scan flops")
    return chains


def check_lockups(level, chain):
    problems = []
    if not chain["latches"] or not chain["latches"][-1][2]:
        problems.append("no lockup latch at the end")
    marks = {previous for _, previous, at_end in chain["latches"] if not at_end}
    flops = chain["flops"]
    for before, after in zip(flops, flops[1:]):
        if level.branch(before)[0] != level.branch(after)[0] and before not in marks:
            problems.append(f"clock branch changes after {before} without a latch")
    return problems


# CHAINS AS THE TESTER SEES THEM
# Each top scan port pair: the top's own chain, or the top's cells before a slice copy, that
# copy's chain, and the top's repeaters after it. Names below a slice copy take its instance
# name and a slash.
def port_chains(top_level, top_chains, slice_level, by_port, verdict):
    result = []
    for chain in top_chains:
        index = port_index(chain["port"])
        if chain["slice"] is None:
            result.append({"index": index, "copy": None, "inner": None, "top": chain,
                           "flops": list(chain["flops"]), "parity": chain["parity"]})
            continue
        inst, pin = chain["slice"]
        inner = by_port.get(pin)
        out_net = top_level.design.pins.get(f"scan_out[{index}]", {}).get("net")
        source = top_level.source_of(out_net) if out_net else None
        wanted = (inst, pin.replace("scan_in", "scan_out"))
        if inner is None or source is None or source[:2] != wanted:
            verdict.fail(f"top port {index}", f"enters {inst}/{pin} but scan_out[{index}] comes from {source and source[:2]}")
            continue
        flops = list(chain["flops"]) + [f"{inst}/{flop}" for flop in inner["flops"]]
        parity = chain["parity"] ^ inner["parity"] ^ source[2]
        result.append({"index": index, "copy": (inst, pin), "inner": inner, "top": chain, "flops": flops, "parity": parity})
    return result


def print_port_chain(top_level, slice_level, entry):
    index = entry["index"]
    flops = entry["flops"]
    if entry["copy"] is None:
        title = "top's own chain"
    else:
        inst, pin = entry["copy"]
        title = f"{inst} chain {port_index(pin)}"
    print(f"chain {index}: {title}, scan_in[{index}] to scan_out[{index}], {len(flops)} flops, "
          f"scan_out shows scan_in {'inverted' if entry['parity'] else 'as shifted in'}")
    print(f"  first  {flops[0] if flops else '-'}")
    print(f"  last   {flops[-1] if flops else '-'}")
    parts = [(top_level, entry["top"], "")]
    if entry["copy"] is not None:
        inst, pin = entry["copy"]
        print(f"  enters {inst}/{pin}, leaves {inst}/{pin.replace('scan_in', 'scan_out')}")
        parts.append((slice_level, entry["inner"], f"{inst}/"))
    offset = 0
    for level, chain, prefix in parts:
        for first, last, clock, edge in segments(level, chain):
            print(f"  flops {offset + first} to {offset + last}: {clock}, {edge}")
        for latch, previous, at_end in chain["latches"]:
            clock, edge = level.domain(latch)
            print(f"  lockup {prefix}{latch} ({level.master(latch)}, on {clock}, {edge}) at {level.where(latch)} "
                  f"in the {level.name}: {latch_place(level, chain, latch, previous, at_end)}")
        offset += len(chain["flops"])


def file_line(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
    return f"{path} (sha256 {digest.hexdigest()[:12]}, written {stamp})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--max-flops", type=int, default=350)
    parser.add_argument("--spread", type=float, default=0.05)
    parser.add_argument("--chains", nargs=2, type=int, metavar=("SLICE", "TOP"),
                        help="chain counts, in place of those of the RTL package")
    parser.add_argument("--commit", default="unknown", help="commit of the checkout, for the first line")
    args = parser.parse_args()

    verdict = Verdict()
    try:
        print(f"chain report by scripts/chain_report.py from {file_line(args.slice_def)} and "
              f"{file_line(args.top_def)}, checkout at {args.commit}")
        synchronizers = synchronizer_instances(args.rtl)
        if args.chains:
            counts = {"SLICE_CHAINS": args.chains[0], "TOP_CHAINS": args.chains[1]}
        else:
            counts = package_counts(os.path.join(args.rtl, "vqc_pkg.sv"))
        slice_level = Level("slice", Def(args.slice_def))
        top_level = Level("top", Def(args.top_def))
    except (ReadError, OSError) as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("chain report"))

    slice_chains = check_level(slice_level, verdict, counts["SLICE_CHAINS"])
    top_chains = check_level(top_level, verdict, counts["TOP_CHAINS"])
    by_port = {chain["port"]: chain for chain in slice_chains}

    # SLICE CHAINS AT THE TOP
    # Each top scan port pair that serves a slice must reach one slice chain, with no flop or
    # latch of the top before it, and leave from the same chain's output.
    entries = port_chains(top_level, top_chains, slice_level, by_port, verdict)
    slices = sorted(name for name, entry in top_level.design.components.items() if entry["master"] == "vqc_slice")
    reached = {entry["copy"]: entry["index"] for entry in entries if entry["copy"] is not None}
    missing = [f"{inst}/{port}" for inst in slices for port in by_port if (inst, port) not in reached]
    verdict.judge("slice chains at the top", len(slices) == 4 and not missing,
                  f"{len(reached)} slice chains reached from top ports, {len(slices)} slices; unreached {missing[:4]}")
    crossing = [entry["index"] for entry in entries if entry["copy"] is not None and entry["top"]["elements"]]
    verdict.judge("top cells ahead of slice chains", not crossing,
                  f"top ports whose path into a slice passes a flop or latch of the top: {crossing[:4]}")

    # REPORT
    print()
    print("Chains as seen at the top's scan ports")
    for entry in entries:
        print_port_chain(top_level, slice_level, entry)
    print()
    print("The slice's own chains, at its ports")
    for chain in slice_chains:
        flops = chain["flops"]
        index = port_index(chain["port"])
        copies = ", ".join(f"{inst} at top port {port}" for (inst, pin), port in sorted(reached.items()) if pin == chain["port"])
        print(f"chain slice {index}: {len(flops)} flops, first {flops[0] if flops else '-'}, "
              f"last {flops[-1] if flops else '-'}; copies: {copies or 'none'}")
    print()

    # CHECKS
    # Lengths as the tester shifts them, at every top port, and at the slice's own ports.
    own = [(slice_level, chain) for chain in slice_chains] + [(top_level, chain) for chain in top_chains if chain["slice"] is None]
    lengths = [(f"top port {entry['index']}", len(entry["flops"])) for entry in entries]
    lengths += [(f"slice {chain['port']}", len(chain["flops"])) for chain in slice_chains]
    if not lengths:
        verdict.fail("chains", "no chain traced")
        sys.exit(verdict.finish("chain report"))
    longest = max(length for _, length in lengths)
    shortest = min(length for _, length in lengths)
    over = [name for name, length in lengths if length > args.max_flops]
    verdict.judge("chain length", not over, f"longest {longest} flops, limit {args.max_flops}; over: {over[:4]}")
    verdict.judge("chain balance", shortest >= (1 - args.spread) * longest,
                  f"shortest {shortest}, longest {longest} over both levels, {100 * (longest - shortest) / longest:.1f}% apart, limit {100 * args.spread:.0f}%")
    ends = [f"{level.name} {chain['port']} on {chain['flops'][-1]}" for level, chain in own
            if chain["flops"] and is_first_stage(chain["flops"][-1], synchronizers)]
    verdict.judge("chain ends", not ends,
                  f"chains ending on a synchronizer's first stage ({', '.join(sorted(synchronizers))}): {ends[:4]}")
    problems = []
    for level, chain in own:
        problems += [f"{level.name} {chain['port']}: {problem}" for problem in check_lockups(level, chain)]
    latches = sum(len(chain["latches"]) for _, chain in own)
    verdict.judge("lockup latches", not problems, f"{latches} latches; {'; '.join(problems[:4]) or 'every chain end and branch change has one'}")
    sys.exit(verdict.finish("chain report"))


if __name__ == "__main__":
    main()
