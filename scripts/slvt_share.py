#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, Lef, ReadError, Verdict  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(design, lef):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, component in design.components.items():
        master = component["master"]
        if lef.kind(master) != "cell":
            continue
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise ReadError(f"{name}: no threshold flavour in master {master}")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, the macros' and the slice's")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        lef = Lef(args.lef)
        levels = {"slice": count(Def(args.slice_def, want=("COMPONENTS",)), lef),
                  "top": count(Def(args.top_def, want=("COMPONENTS",)), lef)}
    except ReadError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("SLVT share"))

    print("Standard cells only; taps, fill, decap and macros are left out.")
    total = {flavour: levels["top"][flavour] + args.copies * levels["slice"][flavour] for flavour in FLAVOURS.values()}
    for name, counts in list(levels.items()) + [(f"engine ({args.copies} x slice + top)", total)]:
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells if cells else 100.0
        mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS.values())
        verdict.judge(f"SLVT {name}", cells > 0 and share <= args.limit,
                      f"{share:.1f}% of {cells} cells ({mix}), limit {args.limit:g}%")
    sys.exit(verdict.finish("SLVT share"))


if __name__ == "__main__":
    main()
