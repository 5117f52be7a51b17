#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, Lef, ReadError, Verdict  # noqa: E402

# Bands around the specification's 56%. The outline takes the synthesized cells grown by 10% for
# the clock tree, repair and hold buffers, so a placed partition sits below 56% and a routed one
# at it.
BANDS = {"placed": (50.0, 56.0), "routed": (54.0, 58.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=sorted(BANDS), required=True)
    parser.add_argument("--target", type=float, default=56.0)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        design = Def(args.def_file, want=("COMPONENTS",))
        lef = Lef(args.lef)
        areas = {"cell": 0.0, "tap": 0.0, "block": 0.0, "fill": 0.0}
        unplaced = []
        for name, component in design.components.items():
            areas[lef.kind(component["master"])] += lef.area(component["master"])
            if component["status"] == "UNPLACED":
                unplaced.append(name)
    except ReadError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("utilization"))

    x0, y0, x1, y1 = design.die
    partition = (x1 - x0) * (y1 - y0)
    used = areas["cell"] + areas["tap"] + areas["block"]
    value = 100.0 * used / partition
    low, high = BANDS[args.stage]
    verdict.judge("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    print(f"partition {design.design}: {x1 - x0:.3f} x {y1 - y0:.3f} um, {partition:.1f} um2")
    print(f"cells {areas['cell']:.1f} um2, taps {areas['tap']:.1f} um2, macros {areas['block']:.1f} um2, "
          f"fill and decap left out {areas['fill']:.1f} um2")
    verdict.judge("utilization", low <= value <= high,
                  f"{value:.1f}% of the partition, {args.stage}; target {args.target:g}%, band {low:g} to {high:g}%")
    sys.exit(verdict.finish("utilization"))


if __name__ == "__main__":
    main()
