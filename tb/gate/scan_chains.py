import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
INVERTING = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.pins = defaultdict(list)


# NETLIST
def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            words = tokens[position:statement_end]
            position = statement_end + 1
            if words[0] in ("input", "output", "inout", "wire"):
                parse_declaration(module, words)
            elif words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not followed: {' '.join(words)}")
            else:
                parse_instance(module, words)
        modules[module.name] = module
        position += 1
    return modules


def parse_declaration(module, words):
    width = 1
    names = words[1:]
    if names and names[0] == "[":
        msb, lsb = int(names[1]), int(names[3])
        width = abs(msb - lsb) + 1
        names = names[5:]
    for name in names:
        if name == ",":
            continue
        if words[0] != "wire":
            module.ports[name] = words[0]
            module.widths[name] = width


def parse_bits(words):
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            bits.append(f"{word}[{words[index + 2]}]")
            index += 4
            continue
        bits.append(word)
        index += 1
    return bits


def parse_instance(module, words):
    master, name = words[0], words[1]
    connections = {}
    index = 3
    while index < len(words) - 1:
        if words[index] != ".":
            index += 1
            continue
        pin = words[index + 1]
        depth = 0
        start = index + 3
        end = start
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        connections[pin] = parse_bits(words[start:end])
        index = end + 1
    instance = (master, name, connections)
    module.instances.append(instance)
    for pin, bits in connections.items():
        width = len(bits)
        for offset, bit in enumerate(bits):
            module.pins[bit].append((instance, pin, width - 1 - offset))


# CELL PINS
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                    pin = None
    return pins


def is_repeater(master, cell_pins):
    if SEQUENTIAL.match(master) or master not in cell_pins:
        return False
    directions = list(cell_pins[master].values())
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


# TRACE
class Tracer:
    def __init__(self, modules, cell_pins, block):
        self.modules = modules
        self.cell_pins = cell_pins
        self.block = block

    def next_stage(self, module, net):
        # Search through repeaters for the one scan input that this net reaches.
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            current, repeaters, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match and module.ports.get("scan_out") == "output":
                found.append(("port", int(match.group(1)), None, repeaters, inversions))
            for instance, pin, bit in module.pins.get(current, []):
                master = instance[0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, repeaters, inversions + 1))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", instance, None, repeaters, inversions))
                elif master == self.block and pin == "scan_in":
                    found.append(("block", instance, bit, repeaters, inversions))
                elif is_repeater(master, self.cell_pins) and self.cell_pins[master].get(pin) == "INPUT":
                    output = [name for name, direction in self.cell_pins[master].items() if direction == "OUTPUT"][0]
                    step = 1 if INVERTING.match(master) else 0
                    for next_net in instance[2].get(output, []):
                        frontier.append((next_net, repeaters + 1, inversions + step))
        return found

    def trace(self, module, start_bit, path=""):
        net = f"scan_in[{start_bit}]"
        chain = {"flops": 0, "lockups": 0, "repeaters": 0, "inversions": 0, "members": [], "first": None, "last": None,
                 "block": None}
        seen = set()
        while True:
            found = self.next_stage(module, net)
            if len(found) != 1:
                where = f"{path}{module.name} net {net}"
                kinds = ", ".join(f"{kind} {item[1] if kind != 'port' else item}" for kind, item, *_ in found) or "nothing"
                raise SystemExit(f"chain from {path}scan_in[{start_bit}]: {where} reaches {kinds}")
            kind, item, bit, repeaters, inversions = found[0]
            chain["repeaters"] += repeaters
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = item
                return chain
            if kind == "flop":
                name = path + item[1].lstrip("\\")
                if name in seen:
                    raise SystemExit(f"chain from {path}scan_in[{start_bit}]: loops back to {name}")
                seen.add(name)
                chain["flops"] += 1
                chain["members"].append(name)
                chain["first"] = chain["first"] or name
                chain["last"] = name
                net = item[2]["QN"][0]
            elif kind == "lockup":
                chain["lockups"] += 1
                net = item[2]["Q"][0]
            else:
                chain["block"] = (item[1], bit)
                inner = self.trace(self.modules[self.block], bit, f"{path}{item[1]}.")
                for key in ("flops", "lockups", "repeaters", "inversions"):
                    chain[key] += inner[key]
                chain["members"] += inner["members"]
                chain["first"] = chain["first"] or inner["first"]
                chain["last"] = inner["last"] or chain["last"]
                width = len(item[2]["scan_out"])
                net = item[2]["scan_out"][width - 1 - inner["end"]]

    def scan_flops(self, module, path=""):
        names = set()
        for master, name, _ in module.instances:
            if SCAN_FLOP.match(master):
                names.add(path + name.lstrip("\\"))
            elif master == self.block:
                names |= self.scan_flops(self.modules[self.block], f"{path}{name}.")
        return names


# CHAIN REPORT
def read_report(path):
    rows = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, flops, lockups, first, last = line.rstrip("\n").split("\t")
            rows.append((int(flops), int(lockups), first.replace("\\", ""), last.replace("\\", "")))
    return rows


def compare_report(path, chains, prefix):
    rows = read_report(path)
    if len(chains) != len(rows):
        return [f"{prefix or 'own'} chains: {len(chains)} traced, {len(rows)} in {path}"]
    errors = []
    for (bit, chain), (flops, lockups, first, last) in zip(chains, rows):
        traced = (chain["flops"], chain["first"][len(prefix):], chain["last"][len(prefix):])
        if traced != (flops, first, last):
            errors.append(f"{prefix}scan_in[{bit}]: traced {traced[0]} flops from {traced[1]} to {traced[2]}, "
                          f"the report {flops} from {first} to {last}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default="vqc_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="the flow's chain report of this level")
    parser.add_argument("--block-report", help="the flow's chain report of the block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    top = modules[args.top]
    tracer = Tracer(modules, read_lef_pins(args.lef), args.block)

    width = top.widths["scan_in"]
    if top.widths.get("scan_out") != width:
        raise SystemExit(f"{args.top}: scan_in has {width} bits, scan_out {top.widths.get('scan_out')}")
    chains = [tracer.trace(top, bit) for bit in range(width)]

    # Every scan flop sits on exactly one chain, and each chain ends on its own port.
    errors = []
    members = [name for chain in chains for name in chain["members"]]
    all_flops = tracer.scan_flops(top)
    if len(members) != len(set(members)):
        errors.append(f"{len(members) - len(set(members))} flops on two chains")
    missing = all_flops - set(members)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for bit, chain in enumerate(chains):
        if chain["end"] != bit:
            errors.append(f"chain from scan_in[{bit}] ends at scan_out[{chain['end']}]")

    # The flow's reports list each level's own chains in port order, first and last flop.
    own = [(bit, chain) for bit, chain in enumerate(chains) if chain["block"] is None]
    if args.report:
        errors += compare_report(args.report, own, "")
    for instance in sorted({chain["block"][0] for chain in chains if chain["block"]}):
        if not args.block_report:
            break
        inner = sorted((chain["block"][1], chain) for chain in chains if chain["block"] and chain["block"][0] == instance)
        errors += compare_report(args.block_report, inner, instance + ".")

    lengths = [chain["flops"] for chain in chains]
    print(f"scan chains: {len(chains)} traced from {args.top}'s scan_in, {len(members)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {sum(chain['lockups'] for chain in chains)} lockup latches")
    for error in errors:
        print(f"scan chains: {error}")
    if errors:
        sys.exit(1)
    with open(args.output, "w") as handle:
        for bit, chain in enumerate(chains):
            handle.write(f"{bit} {chain['flops']} {chain['inversions'] % 2} {chain['lockups']} {chain['repeaters']}\n")


if __name__ == "__main__":
    main()
