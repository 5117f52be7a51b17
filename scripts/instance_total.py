#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, Lef, ReadError, Verdict  # noqa: E402


def count(design, lef):
    counts = {"cell": 0, "tap": 0, "fill": 0, "block": 0, "unplaced": 0}
    for component in design.components.values():
        counts[lef.kind(component["master"])] += 1
        if component["status"] == "UNPLACED":
            counts["unplaced"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, the macros' and the slice's")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--estimate", type=int, default=120000)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        lef = Lef(args.lef)
        levels = {"slice": count(Def(args.slice_def, want=("COMPONENTS",)), lef),
                  "top": count(Def(args.top_def, want=("COMPONENTS",)), lef)}
    except ReadError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("instance total"))

    for name, counts in levels.items():
        verdict.judge(f"{name} placed", counts["unplaced"] == 0, f"{counts['unplaced']} unplaced instances")
        print(f"{name}: {counts['cell']} cells, {counts['tap']} taps, {counts['block']} macros or blocks, "
              f"{counts['fill']} fill and decap left out")
    slice_own = levels["slice"]["cell"] + levels["slice"]["tap"]
    top_own = levels["top"]["cell"] + levels["top"]["tap"]
    slice_macros = levels["slice"]["block"]
    top_macros = levels["top"]["block"] - args.copies
    total = args.copies * slice_own + top_own
    macros = args.copies * slice_macros + top_macros
    print(f"placed instances: {args.copies} x {slice_own} + {top_own} = {total}, "
          f"{total / args.estimate:.2f} times the estimate of about {args.estimate}; "
          f"macros {args.copies} x {slice_macros} + {top_macros} = {macros}")
    verdict.judge("instance total", total > 0, f"{total} placed instances with taps, macros apart (the estimate is not a bar)")
    sys.exit(verdict.finish("instance total"))


if __name__ == "__main__":
    main()
