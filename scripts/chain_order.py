#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_report import Level, check_level, file_line, package_counts, port_chains, port_index  # noqa: E402
from layout_reader import Def, ReadError, Verdict  # noqa: E402

HEADER = """\
# Scan chain order of vqc_top for the tester, written by scripts/chain_order.py
# from {slice_def}
# and {top_def}, checkout at {commit}.
# Format: "Test hand-off of vqc_top", section "Scan chain order". Instance paths are those of
# the top's netlist, with "/" below a slice copy and the netlist's escapes removed.
design vqc_top
shift_clock clk rising 100 MHz
scan_out_changes falling
scan_enable scan_en 1
test_mode test_mode 1
# held so in the shift simulation of the routed netlists
hold rst_n 0
hold cfg_rst_n 0
hold cfg_clk_en 0
hold trst_n 0
hold tck 0
hold tms 1
chains {count}
"""


def read_netlist_chains(path):
    """The scan simulation's trace: bit, flops, inversion parity, lockups, repeaters."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise ReadError(f"{path}: unreadable line '{line.strip()}'")
            bit, flops, parity, lockups, _ = (int(word) for word in words)
            chains[bit] = (flops, parity, lockups)
    return chains


# Each cell's load parity is that of the inversions from scan_in to its scan input, so the cell
# takes the scan_in bit xor that parity. Its unload parity is that from the cell's state to
# scan_out, the chain's parity xor the load parity, since the flop's own QN is counted once.
def write_chain(out, entry):
    index = entry["index"]
    out.write(f"\nchain {index}\n")
    out.write(f"scan_in scan_in[{index}]\n")
    out.write(f"scan_out scan_out[{index}]\n")
    out.write(f"length {len(entry['flops'])}\n")
    out.write(f"inversion {entry['parity']}\n")
    elements = list(entry["top"]["elements"])
    if entry["copy"] is not None:
        inst = entry["copy"][0]
        base = entry["top"]["parity"]
        elements += [(kind, f"{inst}/{name}", parity ^ base) for kind, name, parity in entry["inner"]["elements"]]
    position = 0
    for kind, name, load in elements:
        if kind == "flop":
            position += 1
            out.write(f"cell {position} {name} {load} {entry['parity'] ^ load}\n")
        else:
            out.write(f"lockup {name}\n")
    out.write(f"end chain {index}\n")
    return position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--chains", nargs=2, type=int, metavar=("SLICE", "TOP"),
                        help="chain counts, in place of those of the RTL package")
    parser.add_argument("--netlist-chains", required=True, help="the scan simulation's trace of the netlists")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        if args.chains:
            counts = {"SLICE_CHAINS": args.chains[0], "TOP_CHAINS": args.chains[1]}
        else:
            counts = package_counts(os.path.join(args.rtl, "vqc_pkg.sv"))
        netlist = read_netlist_chains(args.netlist_chains)
        slice_level = Level("slice", Def(args.slice_def))
        top_level = Level("top", Def(args.top_def))
        header = HEADER.format(slice_def=file_line(args.slice_def), top_def=file_line(args.top_def), commit=args.commit,
                               count="{count}")
    except (ReadError, OSError) as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("chain order"))

    slice_chains = check_level(slice_level, verdict, counts["SLICE_CHAINS"])
    top_chains = check_level(top_level, verdict, counts["TOP_CHAINS"])
    by_port = {chain["port"]: chain for chain in slice_chains}
    entries = port_chains(top_level, top_chains, slice_level, by_port, verdict)
    ports = sorted(port_index(port) for port in top_level.design.pins if port.startswith("scan_in["))
    verdict.judge("chains traced", [entry["index"] for entry in entries] == ports,
                  f"{len(entries)} of {len(ports)} top scan ports traced to their own scan output")

    # NETLIST TRACE
    # The same chains traced through the netlists by another reader must agree in length,
    # inversion and latches.
    differ = []
    for entry in entries:
        latches = len(entry["top"]["latches"]) + (len(entry["inner"]["latches"]) if entry["inner"] else 0)
        mine = (len(entry["flops"]), entry["parity"], latches)
        theirs = netlist.get(entry["index"])
        if mine != theirs:
            differ.append(f"{entry['index']}: layout {mine}, netlist {theirs}")
    if len(netlist) != len(entries):
        differ.append(f"{len(netlist)} chains in the netlist trace, {len(entries)} in the layout")
    verdict.judge("netlist chains", not differ, f"length, inversion and latches of {len(entries)} chains; differ: {differ[:3]}")

    if verdict.failed:
        sys.exit(verdict.finish("chain order"))
    cells = 0
    with open(args.output, "w") as out:
        out.write(header.replace("{count}", str(len(entries))))
        for entry in entries:
            cells += write_chain(out, entry)
    verdict.judge("chain order", True, f"{len(entries)} chains, {cells} cells, written to {args.output}")
    sys.exit(verdict.finish("chain order"))


if __name__ == "__main__":
    main()
