#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, ReadError, Verdict  # noqa: E402

OUTPUT_PINS = {"Q", "QN", "Y", "GCLK"}
SYNCHRONIZERS = ("sync_2ff", "reset_sync")
FIRST_STAGE = "first_q"


def is_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return master.startswith("DLL")


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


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

    # The scan elements that a net reaches, through the repeaters that repair added.
    def next_elements(self, net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif pin == "SI" and is_flop(master):
                    found.append(("flop", inst))
                elif pin == "D" and is_latch(master):
                    found.append(("latch", inst))
                elif pin.startswith("scan_in") and master == "vqc_slice":
                    found.append(("slice", (inst, pin)))
                elif is_repeater(master) and self.out_net(inst):
                    frontier.append(self.out_net(inst))
        return found

    # The element that drives a net, back through repeaters.
    def source_of(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None
            if is_repeater(self.master(inst)):
                inputs = self.input_nets(inst)
                net = inputs[0] if inputs else None
                continue
            return inst, pin
        return None

    def input_nets(self, inst):
        return self.inputs.get(inst, [])

    # The clock branch of a register: the port at the root, or the clock gate that it hangs on.
    def branch(self, inst):
        net = self.clock.get(inst)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return f"undriven net {net}"
            if source == "PIN":
                return f"clock tree of port {pin}"
            master = self.master(source)
            if master.startswith("ICG"):
                return f"gated branch {source}"
            if is_repeater(master):
                inputs = self.input_nets(source)
                net = inputs[0] if inputs else None
                continue
            return f"{master} {source}"
        return "no clock"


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
    """Walk one chain from its scan input port; gives the chain or None when it breaks."""
    chain = {"port": port, "flops": [], "latches": [], "slice": None, "end": None}
    net = level.design.pins[port]["net"]
    previous_flop = None
    seen = set()
    while True:
        found = level.next_elements(net)
        if len(found) != 1:
            verdict.fail(f"{level.name} chain {port}", f"after {len(chain['flops'])} flops the chain reaches {len(found)} scan elements {found[:3]}")
            return None
        kind, element = found[0]
        if kind == "port":
            chain["end"] = element
            return chain
        if kind == "slice":
            chain["slice"] = element
            return chain
        if element in seen:
            verdict.fail(f"{level.name} chain {port}", f"loops back to {element}")
            return None
        seen.add(element)
        if kind == "flop":
            chain["flops"].append(element)
            previous_flop = element
        else:
            ahead = level.next_elements(level.out_net(element) or "")
            at_end = len(ahead) == 1 and ahead[0][0] == "port"
            chain["latches"].append((element, previous_flop, at_end))
        net = level.out_net(element)
        if net is None:
            verdict.fail(f"{level.name} chain {port}", f"{element} drives no net")
            return None


def describe_latch(level, chain, latch, previous, at_end):
    if at_end:
        return f"{latch} (chain end at the {level.name} edge, by {chain['end']})"
    flops = chain["flops"]
    following = flops[flops.index(previous) + 1] if previous in flops and flops.index(previous) + 1 < len(flops) else None
    before = level.branch(previous) if previous else "the scan input"
    after = level.branch(following) if following else "the scan output"
    return f"{latch} (crossing from the {before} to the {after})"


def check_level(level, verdict, expected):
    ports = sorted((p for p in level.design.pins if re.match(r"scan_in\[\d+\]$", p)), key=lambda p: int(p[8:-1]))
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
        index = chain["port"][8:-1]
        if chain["end"] != f"scan_out[{index}]":
            verdict.fail(f"{level.name} chain {index}", f"enters at {chain['port']} and leaves at {chain['end']}")
    flops = {name for name, entry in level.design.components.items() if is_flop(entry["master"])}
    chained = [flop for chain in own for flop in chain["flops"]]
    verdict.judge(f"{level.name} scan flops", sorted(chained) == sorted(flops),
                  f"{len(chained)} flop places in chains, {len(set(chained))} distinct, of {len(flops)} scan flops")
    return chains


def print_chain(level, chain):
    flops = chain["flops"]
    index = chain["port"][8:-1]
    first = flops[0] if flops else "-"
    last = flops[-1] if flops else "-"
    print(f"chain {level.name} {index}: {len(flops)} flops, first {first}, last {last}")
    for latch, previous, at_end in chain["latches"]:
        print(f"  lockup {describe_latch(level, chain, latch, previous, at_end)}")


def check_lockups(level, chain):
    problems = []
    if not chain["latches"] or not chain["latches"][-1][2]:
        problems.append("no lockup latch at the end")
    marks = {previous for _, previous, at_end in chain["latches"] if not at_end}
    flops = chain["flops"]
    for before, after in zip(flops, flops[1:]):
        if level.branch(before) != level.branch(after) and before not in marks:
            problems.append(f"clock branch changes after {before} without a latch")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--max-flops", type=int, default=350)
    parser.add_argument("--spread", type=float, default=0.05)
    parser.add_argument("--chains", nargs=2, type=int, metavar=("SLICE", "TOP"),
                        help="chain counts, in place of those of the RTL package")
    args = parser.parse_args()

    verdict = Verdict()
    try:
        synchronizers = synchronizer_instances(args.rtl)
        if args.chains:
            counts = {"SLICE_CHAINS": args.chains[0], "TOP_CHAINS": args.chains[1]}
        else:
            counts = package_counts(os.path.join(args.rtl, "vqc_pkg.sv"))
        slice_level = Level("slice", Def(args.slice_def))
        top_level = Level("top", Def(args.top_def))
    except ReadError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("chain report"))

    slice_chains = check_level(slice_level, verdict, counts["SLICE_CHAINS"])
    top_chains = check_level(top_level, verdict, counts["TOP_CHAINS"])
    by_port = {chain["port"]: chain for chain in slice_chains}

    # SLICE CHAINS AT THE TOP
    # Each top scan port pair that serves a slice must reach one slice chain and leave from the
    # same chain's output.
    slices = sorted(name for name, entry in top_level.design.components.items() if entry["master"] == "vqc_slice")
    reached = {}
    for chain in top_chains:
        if chain["slice"] is None:
            continue
        inst, pin = chain["slice"]
        index = chain["port"][8:-1]
        out_net = top_level.design.pins.get(f"scan_out[{index}]", {}).get("net")
        source = top_level.source_of(out_net) if out_net else None
        wanted = (inst, pin.replace("scan_in", "scan_out"))
        if source != wanted:
            verdict.fail(f"top port {index}", f"enters {inst}/{pin} but scan_out[{index}] comes from {source}")
            continue
        reached[(inst, pin)] = index
    missing = [f"{inst}/{port}" for inst in slices for port in by_port if (inst, port) not in reached]
    verdict.judge("slice chains at the top", len(slices) == 4 and not missing,
                  f"{len(reached)} slice chains reached from top ports, {len(slices)} slices; unreached {missing[:4]}")

    # REPORT
    for chain in slice_chains:
        print_chain(slice_level, chain)
        users = [f"{inst} at top port {index}" for (inst, port), index in sorted(reached.items()) if port == chain["port"]]
        print(f"  copies: {', '.join(users) or 'none'}")
    for chain in top_chains:
        if chain["slice"] is None:
            print_chain(top_level, chain)

    # CHECKS
    own = [(slice_level, chain) for chain in slice_chains] + [(top_level, chain) for chain in top_chains if chain["slice"] is None]
    lengths = [len(chain["flops"]) for _, chain in own]
    if not lengths:
        verdict.fail("chains", "no chain traced")
        sys.exit(verdict.finish("chain report"))
    longest = max(lengths)
    shortest = min(lengths)
    over = [f"{level.name} {chain['port']}" for level, chain in own if len(chain["flops"]) > args.max_flops]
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
